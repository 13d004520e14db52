// Open stand-ins for the echo lanes and history

// The read handshake of the echo core does not depend on these units, so their outputs
// are left undriven and the proof takes them as free values in every cycle.
module ec_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        clear,
  input  logic [11:0] shift_in_sample,
  input  logic        shift_in_nonzero,
  output logic [11:0] shift_out_sample,
  output logic        shift_out_nonzero,
  output logic [2:0]  position_negative,
  output logic [2:0]  position_nonzero,
  input  logic        phase_1,
  input  logic        phase_2,
  output logic [27:0] product,
  input  logic        update,
  input  logic [15:0] step_error,
  input  logic [2:0]  update_negative,
  input  logic [2:0]  update_nonzero,
  input  logic        read_select,
  input  logic [2:0]  read_phase,
  output logic [23:0] read_tap
);
endmodule

module ec_history #(
  parameter LANES = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        take,
  input  logic        take_gap,
  input  logic [9:0]  pair_index,
  input  logic [9:0]  delay,
  input  logic [15:0] sample,
  output logic [11:0] history_sample,
  output logic        history_nonzero,
  output logic        estimate_zero,
  output logic        settled
);
endmodule
