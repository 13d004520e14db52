// Echo history

module ec_history #(
  parameter LANES = 40
) (
  input  logic        clk,
  input  logic        rst_n,

  // pair being taken, one cycle before its pop
  input  logic        take,
  input  logic        take_gap,
  input  logic [9:0]  pair_index,
  input  logic [9:0]  delay,
  input  logic [15:0] sample,

  // newest delay-line sample for the next slot
  output logic [11:0] history_sample,
  output logic        history_nonzero,

  // state of the pair being popped
  output logic        estimate_zero,
  output logic        settled
);

  localparam int SINCE_GAP_MAX = 2047;

  logic [10:0] since_gap;
  logic [10:0] since_gap_next;
  logic [11:0] hold_length;

  logic        write_enable;
  logic [9:0]  write_address;
  logic [15:0] write_sample;
  logic        read_enable;
  logic [9:0]  read_address;
  logic        read_masked;

  logic [31:0] read_data;
  logic [31:0] read_word;
  logic        read_captured;
  logic        word_valid;
  logic        word_upper;
  logic        word_masked;
  logic [15:0] word_sample;

  // Count pairs since the latest gap
  assign since_gap_next = since_gap == 11'(SINCE_GAP_MAX) ? since_gap : since_gap + 11'd1;
  assign hold_length = {2'b00, delay} + 12'(3 * LANES);

  // Update the count and the flags of the pair
  // The gap flag arrives late in the cycle, so it only overrides the results of the compares.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_gap <= '0;
      estimate_zero <= 1'b1;
      settled <= 1'b0;
    end else if (take) begin
      since_gap <= take_gap ? 11'd0 : since_gap_next;
      estimate_zero <= take_gap || since_gap_next < 11'd4;
      settled <= !take_gap && {1'b0, since_gap_next} >= hold_length;
    end
  end

  // Write the popped sample and read the one for the next slot
  // A delay change is always a gap, and the read after a gap is always masked because the delay is at least 8, so the
  // delay in use before the pop is good enough here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= take;
      read_enable <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= pair_index;
      write_sample <= sample;
      read_address <= pair_index + 10'd4 - delay;
      read_masked <= take_gap || {1'b0, since_gap_next} + 12'd4 < {2'b00, delay};
    end
  end

  sram_512x32 u_sram (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_address[9:1]),
    .wr_mask (write_address[0] ? 4'b1100 : 4'b0011),
    .wr_data ({write_sample, write_sample}),
    .rd_en   (read_enable),
    .rd_addr (read_address[9:1]),
    .rd_data (read_data)
  );

  // Capture read data
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // Follow the read through the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_captured <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_captured <= read_enable;
      word_valid <= read_captured;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      word_upper <= read_address[0];
      word_masked <= read_masked;
    end
  end

  // Select the half word and mask older history
  assign word_sample = word_upper ? read_word[31:16] : read_word[15:0];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      history_sample <= word_masked ? 12'd0 : word_sample[15:4];
      history_nonzero <= !word_masked && (word_sample != 16'd0);
    end
  end

endmodule
