// ----------------------------------------------------------------------------
// revision_ties.v  Tie cells for the revision fields of ID and IDCODE
// ----------------------------------------------------------------------------
// Applied by synth.tcl to the one multiplexer that selects each constant,
// with REVISION_LSB and REVISION_MSB defined. The constant word is the only
// all-constant, nonzero data word of the cell, and each of its bits in that
// range is taken from a tie cell of its own, which synthesis cannot fold.
// A cell without such a word is left alone, so the multiplexer made here
// is not mapped again, and synth.tcl counts the ties.

(* techmap_celltype = "$pmux" *)
module revision_pmux #(
  parameter WIDTH         = 1,
  parameter S_WIDTH       = 1,
  parameter _TECHMAP_CONSTMSK_B_ = 0,
  parameter _TECHMAP_CONSTVAL_B_ = 0
) (
  input  [WIDTH-1:0]         A,
  input  [WIDTH*S_WIDTH-1:0] B,
  input  [S_WIDTH-1:0]       S,
  output [WIDTH-1:0]         Y
);
  function integer constant_word;
    integer word, found;
    begin
      found = -1;
      for (word = 0; word < S_WIDTH; word = word + 1)
        if (&_TECHMAP_CONSTMSK_B_[word*WIDTH +: WIDTH] && |_TECHMAP_CONSTVAL_B_[word*WIDTH +: WIDTH])
          found = (found == -1) ? word : -2;
      constant_word = found;
    end
  endfunction

  localparam WORD = constant_word(0);

  generate
    if (WORD < 0) begin : g_plain
      wire _TECHMAP_FAIL_ = 1;
    end
    else begin : g_ties
      wire [WIDTH*S_WIDTH-1:0] data;
      genvar bit_index;
      for (bit_index = 0; bit_index < WIDTH*S_WIDTH; bit_index = bit_index + 1) begin : g_bit
        if (bit_index >= WORD*WIDTH + `REVISION_LSB && bit_index <= WORD*WIDTH + `REVISION_MSB) begin : g_tie
          if (_TECHMAP_CONSTVAL_B_[bit_index]) begin : g_high
            TIEHIx1_ASAP7_75t_L revision_tie (.H(data[bit_index]));
          end
          else begin : g_low
            TIELOx1_ASAP7_75t_L revision_tie (.L(data[bit_index]));
          end
        end
        else begin : g_wire
          assign data[bit_index] = B[bit_index];
        end
      end
      \$pmux #(.WIDTH(WIDTH), .S_WIDTH(S_WIDTH)) _TECHMAP_REPLACE_ (.A(A), .B(data), .S(S), .Y(Y));
    end
  endgenerate
endmodule

(* techmap_celltype = "$mux" *)
module revision_mux #(
  parameter WIDTH         = 1,
  parameter _TECHMAP_CONSTMSK_B_ = 0,
  parameter _TECHMAP_CONSTVAL_B_ = 0
) (
  input  [WIDTH-1:0] A,
  input  [WIDTH-1:0] B,
  input              S,
  output [WIDTH-1:0] Y
);
  generate
    if (!(&_TECHMAP_CONSTMSK_B_)) begin : g_plain
      wire _TECHMAP_FAIL_ = 1;
    end
    else begin : g_ties
      wire [WIDTH-1:0] data;
      genvar bit_index;
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
        if (bit_index >= `REVISION_LSB && bit_index <= `REVISION_MSB) begin : g_tie
          if (_TECHMAP_CONSTVAL_B_[bit_index]) begin : g_high
            TIEHIx1_ASAP7_75t_L revision_tie (.H(data[bit_index]));
          end
          else begin : g_low
            TIELOx1_ASAP7_75t_L revision_tie (.L(data[bit_index]));
          end
        end
        else begin : g_wire
          assign data[bit_index] = B[bit_index];
        end
      end
      \$mux #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.A(A), .B(data), .S(S), .Y(Y));
    end
  endgenerate
endmodule
