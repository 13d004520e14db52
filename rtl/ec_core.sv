// Echo core

module ec_core #(
  parameter LANES = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] lane_rst_n,
  input  logic             scan_en,

  // receive FIFO head
  input  logic             pair_valid,
  input  logic             pair_gap,
  input  logic [15:0]      pair_dac,
  input  logic [13:0]      pair_adc,
  output logic             pair_pop,

  // echo settings
  input  logic [3:0]       echo_step,
  input  logic [9:0]       echo_delay,
  input  logic             echo_adapt,
  input  logic             echo_pending,
  output logic             echo_taken,

  // cancelled output
  output logic             rx_valid,
  output logic [15:0]      rx_data,

  // reads
  input  logic             rd_start,
  input  logic [11:0]      rd_index,
  output logic             rd_done,
  output logic [31:0]      rd_word,

  output logic             idle
);

  localparam int TAPS = 3 * LANES;
  localparam int GROUP_LANES = 8;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int SUMS_1 = (LANES + 3) / 4;
  localparam int SUMS_2 = (SUMS_1 + 3) / 4;

  // Settings and counters
  logic        take;
  logic [1:0]  slot_wait;
  logic        first_pair;
  logic        echo_change;
  logic        delay_change;
  logic        take_gap;
  logic [3:0]  step;
  logic [9:0]  delay;
  logic        adapt;
  logic [31:0] pair_count;
  logic [31:0] apply_pair;

  // Slot phases
  logic        popping;
  logic        phase_1;
  logic        phase_2;
  logic [13:0] adc_sample;

  // History
  logic [11:0] history_sample;
  logic        history_nonzero;
  logic        estimate_zero;
  logic        settled;

  // Lane control, one copy per group
  logic [GROUPS-1:0]       group_shift;
  logic [GROUPS-1:0]       group_clear;
  logic [GROUPS-1:0]       group_phase_1;
  logic [GROUPS-1:0]       group_phase_2;
  logic [GROUPS-1:0]       group_update;
  logic [GROUPS-1:0][15:0] group_step_error;

  // Lane connections
  logic [LANES:0][11:0]    chain_sample;
  logic [LANES:0]          chain_nonzero;
  // Lane 0 signs are never read, because a tap takes its sign three positions further down the line.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES:0][2:0]     chain_negative;
  logic [LANES:0][2:0]     chain_flag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][27:0]  lane_product;
  logic [LANES-1:0][23:0]  lane_read;
  logic [2:0]              tail_negative;
  logic [2:0]              tail_nonzero;

  // Estimate
  logic signed [29:0] sum_1 [SUMS_1];
  logic signed [31:0] sum_2 [SUMS_2];
  logic signed [33:0] sum_3_next;
  logic signed [33:0] sum_3;
  logic signed [34:0] accumulator;
  logic signed [34:0] accumulator_total;
  logic [5:0][1:0]    phase_delay;
  logic [1:0]         accumulate_phase;
  logic [23:0]        estimate [3];
  logic [1:0]         estimate_write;
  logic [1:0]         estimate_read;

  // Residual and error
  logic [23:0] estimate_used;
  logic [25:0] difference;
  logic [15:0] residual;
  logic [15:0] error;
  logic        error_valid;
  logic        update_pending;
  logic [15:0] step_error;

  // Reads
  logic             read_valid_1;
  logic [11:0]      read_index_1;
  logic [7:0]       read_lane_number;
  logic [1:0]       read_tap_phase;
  logic             read_valid_2;
  logic [2:0]       read_kind_2;
  logic [LANES-1:0] read_lane_select;
  logic [2:0]       read_phase;
  logic             read_valid_3;
  logic [2:0]       read_kind_3;
  logic [GROUPS-1:0][23:0] read_group;
  logic [23:0]      read_tap_value;

  // Decide to pop one cycle ahead
  // The head still shows the popped pair in the cycle after the pop, so slot_wait holds off the next take for two
  // cycles. The echo fields move on the clock edge that ends a cycle with echo_taken high, as a valid and ready pair.
  assign take = pair_valid && slot_wait == 2'd0;
  assign echo_taken = take && echo_pending;
  assign echo_change = echo_pending && {echo_step, echo_delay, echo_adapt} != {step, delay, adapt};
  assign delay_change = echo_pending && echo_delay != delay;
  assign take_gap = pair_gap || first_pair || delay_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_wait <= '0;
      first_pair <= 1'b1;
      popping <= 1'b0;
      phase_1 <= 1'b0;
      phase_2 <= 1'b0;
    end else begin
      slot_wait <= take ? 2'd2 : slot_wait - {1'b0, slot_wait != 2'd0};
      if (take)
        first_pair <= 1'b0;
      popping <= take;
      phase_1 <= popping;
      phase_2 <= phase_1;
    end
  end

  assign pair_pop = popping;

  // Take new echo settings at the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd10;
      delay <= 10'd100;
      adapt <= 1'b0;
      apply_pair <= '0;
    end else if (take && echo_change) begin
      step <= echo_step;
      delay <= echo_delay;
      adapt <= echo_adapt;
      apply_pair <= pair_count;
    end
  end

  // Count popped pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pair_count <= '0;
    else if (popping)
      pair_count <= pair_count + 32'd1;
  end

  // Hold the ADC sample for the pop cycle
  always_ff @(posedge clk) begin
    if (take)
      adc_sample <= pair_adc;
  end

  ec_history #(
    .LANES (LANES)
  ) u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .take            (take),
    .take_gap        (take_gap),
    .pair_index      (pair_count[9:0]),
    .delay           (delay),
    .sample          (pair_dac),
    .history_sample  (history_sample),
    .history_nonzero (history_nonzero),
    .estimate_zero   (estimate_zero),
    .settled         (settled)
  );

  // Pick the estimate of the popped pair
  always_comb begin
    if (estimate_zero)
      estimate_used = '0;
    else if (estimate_read == 2'd0)
      estimate_used = estimate[0];
    else if (estimate_read == 2'd1)
      estimate_used = estimate[1];
    else
      estimate_used = estimate[2];
  end

  // Subtract and saturate to 16 bits
  assign difference = {{10{adc_sample[13]}}, adc_sample, 2'b00} - {{2{estimate_used[23]}}, estimate_used};

  always_comb begin
    if (difference[25:15] != {11{difference[15]}})
      residual = difference[25] ? 16'h8000 : 16'h7FFF;
    else
      residual = difference[15:0];
  end

  always_ff @(posedge clk) begin
    if (popping)
      error <= residual;
  end

  // Send the residual and decide on the tap update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_read <= '0;
      error_valid <= 1'b0;
      update_pending <= 1'b0;
      rx_valid <= 1'b0;
      rx_data <= '0;
    end else begin
      if (popping)
        estimate_read <= estimate_read == 2'd2 ? 2'd0 : estimate_read + 2'd1;
      error_valid <= popping;
      update_pending <= popping && adapt && settled;
      rx_valid <= error_valid;
      if (error_valid)
        rx_data <= error;
    end
  end

  // Shift the error by the step
  assign step_error = $signed(error) >>> step;

  // Lane control copies
  // Each group of eight lanes has its own copy of the slot controls and the shifted error. The copies are equal from
  // reset on, so synthesis must be told to keep them.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_shift[g] <= 1'b0;
        group_clear[g] <= 1'b0;
        group_phase_1[g] <= 1'b0;
        group_phase_2[g] <= 1'b0;
        group_update[g] <= 1'b0;
      end else begin
        group_shift[g] <= take;
        group_clear[g] <= take && take_gap;
        group_phase_1[g] <= group_shift[g];
        group_phase_2[g] <= group_phase_1[g];
        group_update[g] <= update_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (update_pending)
        group_step_error[g] <= step_error;
    end
  end

  // Lanes
  assign chain_sample[0] = history_sample;
  assign chain_nonzero[0] = history_nonzero;
  assign chain_negative[LANES] = tail_negative;
  assign chain_flag[LANES] = tail_nonzero;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ec_lane u_lane (
      .clk               (clk),
      .rst_n             (lane_rst_n[l]),
      .scan_en           (scan_en),
      .shift             (group_shift[l / GROUP_LANES]),
      .clear             (group_clear[l / GROUP_LANES]),
      .shift_in_sample   (chain_sample[l]),
      .shift_in_nonzero  (chain_nonzero[l]),
      .shift_out_sample  (chain_sample[l + 1]),
      .shift_out_nonzero (chain_nonzero[l + 1]),
      .position_negative (chain_negative[l]),
      .position_nonzero  (chain_flag[l]),
      .phase_1           (group_phase_1[l / GROUP_LANES]),
      .phase_2           (group_phase_2[l / GROUP_LANES]),
      .product           (lane_product[l]),
      .update            (group_update[l / GROUP_LANES]),
      .step_error        (group_step_error[l / GROUP_LANES]),
      .update_negative   (chain_negative[l + 1]),
      .update_nonzero    (chain_flag[l + 1]),
      .read_select       (read_lane_select[l]),
      .read_phase        (read_phase),
      .read_tap          (lane_read[l])
    );
  end

  // Sign tail beyond the last lane
  always_ff @(posedge clk) begin
    if (group_clear[GROUPS - 1]) begin
      tail_negative <= '0;
      tail_nonzero <= '0;
    end else if (group_shift[GROUPS - 1]) begin
      tail_negative <= {tail_negative[1:0], chain_sample[LANES][11]};
      tail_nonzero <= {tail_nonzero[1:0], chain_nonzero[LANES]};
    end
  end

  // Adder tree
  for (genvar j = 0; j < SUMS_1; j++) begin : g_sum_1
    logic signed [29:0] total;

    always_comb begin
      total = '0;
      for (int i = 0; i < 4; i++)
        if (4 * j + i < LANES)
          total = total + 30'($signed(lane_product[4 * j + i]));
    end

    always_ff @(posedge clk) begin
      sum_1[j] <= total;
    end
  end

  for (genvar j = 0; j < SUMS_2; j++) begin : g_sum_2
    logic signed [31:0] total;

    always_comb begin
      total = '0;
      for (int i = 0; i < 4; i++)
        if (4 * j + i < SUMS_1)
          total = total + 32'(sum_1[4 * j + i]);
    end

    always_ff @(posedge clk) begin
      sum_2[j] <= total;
    end
  end

  always_comb begin
    sum_3_next = '0;
    for (int i = 0; i < SUMS_2; i++)
      sum_3_next = sum_3_next + 34'(sum_2[i]);
  end

  always_ff @(posedge clk) begin
    sum_3 <= sum_3_next;
  end

  // Delay the slot phases to the accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_delay <= '0;
    else
      phase_delay <= {phase_delay[4:0], phase_2 ? 2'd3 : phase_1 ? 2'd2 : popping ? 2'd1 : 2'd0};
  end

  // Accumulate the three phases
  assign accumulate_phase = phase_delay[5];
  assign accumulator_total = accumulator + 35'(sum_3);

  always_ff @(posedge clk) begin
    if (accumulate_phase == 2'd1)
      accumulator <= 35'(sum_3);
    else if (accumulate_phase == 2'd2)
      accumulator <= accumulator_total;
  end

  // Store the estimate by pair number modulo 3
  always_ff @(posedge clk) begin
    if (accumulate_phase == 2'd3)
      estimate[estimate_write] <= accumulator_total[34:11];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      estimate_write <= '0;
    else if (accumulate_phase == 2'd3)
      estimate_write <= estimate_write == 2'd2 ? 2'd0 : estimate_write + 2'd1;
  end

  // Read index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_index_1 <= '0;
    end else begin
      read_valid_1 <= rd_start;
      if (rd_start)
        read_index_1 <= rd_index;
    end
  end

  // Decode lane and phase
  assign read_lane_number = read_index_1[7:0] / 8'd3;
  assign read_tap_phase = 2'(read_index_1[7:0] % 8'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_2 <= 1'b0;
      read_kind_2 <= '0;
      read_lane_select <= '0;
      read_phase <= '0;
    end else begin
      read_valid_2 <= read_valid_1;
      read_kind_2[0] <= read_index_1 < 12'(TAPS);
      read_kind_2[1] <= read_index_1 == 12'h800;
      read_kind_2[2] <= read_index_1 == 12'h801;
      for (int l = 0; l < LANES; l++)
        read_lane_select[l] <= read_valid_1 && read_index_1 < 12'(TAPS) && read_lane_number == 8'(l);
      for (int c = 0; c < 3; c++)
        read_phase[c] <= read_tap_phase == 2'(c);
    end
  end

  // Gather taps by group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_3 <= 1'b0;
      read_kind_3 <= '0;
    end else begin
      read_valid_3 <= read_valid_2;
      read_kind_3 <= read_kind_2;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    logic [23:0] gathered;

    always_comb begin
      gathered = '0;
      for (int i = 0; i < GROUP_LANES; i++)
        if (g * GROUP_LANES + i < LANES)
          gathered = gathered | lane_read[g * GROUP_LANES + i];
    end

    always_ff @(posedge clk) begin
      if (read_valid_2)
        read_group[g] <= gathered;
    end
  end

  // Form the read word
  always_comb begin
    read_tap_value = '0;
    for (int g = 0; g < GROUPS; g++)
      read_tap_value = read_tap_value | read_group[g];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_done <= 1'b0;
      rd_word <= '0;
    end else begin
      rd_done <= read_valid_3;
      if (read_valid_3) begin
        if (read_kind_3[0])
          rd_word <= {{8{read_tap_value[23]}}, read_tap_value};
        else if (read_kind_3[1])
          rd_word <= pair_count;
        else if (read_kind_3[2])
          rd_word <= apply_pair;
        else
          rd_word <= '0;
      end
    end
  end

  // Report no pair in flight
  assign idle = !(popping || phase_1 || phase_2 || update_pending || phase_delay != '0);

endmodule
