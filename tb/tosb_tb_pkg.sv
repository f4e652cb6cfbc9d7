// ----------------------------------------------------------------------------
// tosb_tb_pkg.sv  Bench settings shared with the macro models
// ----------------------------------------------------------------------------
package tosb_tb_pkg;

  // Stuck-at fault in every macro of one kind
  localparam int FAULT_NONE  = 0;
  localparam int FAULT_ELEM  = 1;
  localparam int FAULT_SCALE = 2;
  localparam int FAULT_ACC   = 3;

  int fault_kind  = FAULT_NONE;
  int fault_row   = 0;
  int fault_bit   = 0;
  bit fault_value = 1'b0;

endpackage
