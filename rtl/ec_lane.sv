// Echo lane

module ec_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // delay line
  input  logic        shift,
  input  logic        clear,
  input  logic [11:0] shift_in_sample,
  input  logic        shift_in_nonzero,
  output logic [11:0] shift_out_sample,
  output logic        shift_out_nonzero,
  output logic [2:0]  position_negative,
  output logic [2:0]  position_nonzero,

  // estimate
  input  logic        phase_1,
  input  logic        phase_2,
  output logic [27:0] product,

  // tap update
  input  logic        update,
  input  logic [15:0] step_error,
  input  logic [2:0]  update_negative,
  input  logic [2:0]  update_nonzero,

  // tap read
  input  logic        read_select,
  input  logic [2:0]  read_phase,
  output logic [23:0] read_tap
);

  logic [2:0][11:0] position_sample;
  logic [2:0]       position_flag;
  logic [2:0][23:0] tap;

  logic signed [11:0] operand_sample;
  logic signed [15:0] operand_tap;
  logic signed [11:0] operand_sample_q;
  logic signed [15:0] operand_tap_q;
  logic signed [19:0] high_product;
  logic signed [20:0] low_product;
  logic signed [27:0] product_q;

  // Shift or clear the delay line
  // The line is cleared at a gap pair rather than reset, since the first pair after reset is a gap.
  always_ff @(posedge clk) begin
    if (clear) begin
      position_sample <= '0;
      position_flag <= '0;
    end else if (shift) begin
      position_sample <= {position_sample[1:0], shift_in_sample};
      position_flag <= {position_flag[1:0], shift_in_nonzero};
    end
  end

  assign shift_out_sample = position_sample[2];
  assign shift_out_nonzero = position_flag[2];

  // Pass the signs to the lane below
  for (genvar c = 0; c < 3; c++) begin : g_sign
    assign position_negative[c] = position_sample[c][11];
    assign position_nonzero[c] = position_flag[c];
  end

  // Select the operands of the phase
  // Phase 0 runs in the pop cycle, before the line shifts, so it reads the sample that is about to enter position 0.
  always_comb begin
    operand_sample = '0;
    operand_tap = '0;
    if (shift) begin
      operand_sample = clear ? 12'sd0 : shift_in_sample;
      operand_tap = tap[0][23:8];
    end else if (phase_1) begin
      operand_sample = position_sample[1];
      operand_tap = tap[1][23:8];
    end else if (phase_2) begin
      operand_sample = position_sample[2];
      operand_tap = tap[2][23:8];
    end
  end

  // Register the operands
  always_ff @(posedge clk) begin
    operand_sample_q <= operand_sample;
    operand_tap_q <= operand_tap;
  end

  // Multiply upper and lower tap bytes
  always_ff @(posedge clk) begin
    high_product <= operand_sample_q * $signed(operand_tap_q[15:8]);
    low_product <= operand_sample_q * $signed({1'b0, operand_tap_q[7:0]});
  end

  // Join the partial products
  always_ff @(posedge clk) begin
    product_q <= {high_product, 8'd0} + {{7{low_product[20]}}, low_product};
  end

  assign product = product_q;

  // Tap updaters
  for (genvar c = 0; c < 3; c++) begin : g_tap
    logic        tap_clock;
    logic [24:0] addend;
    logic [24:0] total;
    logic [23:0] tap_next;
    logic [23:0] tap_value;

    // Gate the tap clock when no update is due or the sign is zero
    clock_gate u_gate (
      .clk     (clk),
      .en      (update & update_nonzero[c]),
      .test_en (scan_en),
      .gclk    (tap_clock)
    );

    // Add or subtract the shifted error
    assign addend = {{9{step_error[15]}}, step_error} ^ {25{update_negative[c]}};
    assign total = {tap[c][23], tap[c]} + addend + {24'd0, update_negative[c]};

    // Saturate to 24 bits
    always_comb begin
      if (total[24] != total[23])
        tap_next = total[24] ? 24'h800000 : 24'h7FFFFF;
      else
        tap_next = total[23:0];
    end

    always_ff @(posedge tap_clock or negedge rst_n) begin
      if (!rst_n)
        tap_value <= '0;
      else
        tap_value <= tap_next;
    end

    assign tap[c] = tap_value;
  end

  // Drive the selected tap for a read
  always_comb begin
    read_tap = '0;
    for (int c = 0; c < 3; c++)
      if (read_select && read_phase[c])
        read_tap = read_tap | tap[c];
  end

endmodule
