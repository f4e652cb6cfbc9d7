# ----------------------------------------------------------------------------
# formal.mk  Proofs for mutants that no test can catch
# ----------------------------------------------------------------------------
FORMAL_DIR := build/formal
MUTANTS    ?= formal/mutants.json

.PHONY: mutant-proofs mutant-proof-cases

# Each mutant of the scale tile against the RTL, and the intake property that
# makes the tile's ready unread while its write register is set
mutant-proofs:
	python3 formal/mutant_proof.py $(MUTANTS) --work $(FORMAL_DIR)/mutants
	sby -f -d $(FORMAL_DIR)/frame_first_beat formal/frame_first_beat.sby
	sby -f -d $(FORMAL_DIR)/frame_clear formal/frame_clear.sby
	python3 formal/mutant_proof.py formal/mutants_clear.json --work $(FORMAL_DIR)/clear_mutants

# Passes only when the proof finds the difference that the case plants
mutant-proof-cases:
	python3 formal/mutant_proof.py tests/cases/mutant_tile_spare_high.json --expect-fail --work $(FORMAL_DIR)/cases
	python3 tests/cases/frame_clear_dropped.py
