==================================
tosb Tensor Operand Staging Buffer
==================================

The tensor operand staging buffer holds the matrix array's operands and
accumulators beside it in each streaming multiprocessor. Its documents are
the following.

- `Block specification <spec.rst>`_, the design with its address map,
  pipeline, clocking, floorplan, power grid and derived sizes and margins.
- `Interface and register specification <interface.rst>`_, every port and
  register and the outcome wherever requests meet.
- `Design review record <design_review.rst>`_, the review findings with
  their fixes and covering runs.
- `Chip integration notes <integration.rst>`_, pins, bump phase, reserved
  tracks, resets, clocks and hand-off views.
