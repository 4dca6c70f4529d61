// Symmetric compensation filter on one multiply-accumulate, history in the single-port SRAM.
module compensation_filter #(
  parameter int TAPS = phase_detector_pkg::FILTER_TAPS
) (
  input  logic                   clk,
  input  logic                   clear_n,          // either reset, synchronous
  input  logic                   scan_en,
  input  logic                   word_ahead,       // history word loads two edges later
  input  logic [63:0]            word,
  input  logic [TAPS/2*18-1:0]   taps,
  output logic                   out_valid,        // one cycle per block
  output logic                   out_block_valid,  // block index at least TAPS + 2
  output logic [71:0]            out_sample        // four 18-bit channels, pulse_i in bits 17:0
);

  localparam int PAIRS = TAPS / 2;
  localparam int INDEX_WIDTH = $clog2(PAIRS);
  localparam int ISSUE_STEPS = 2 * TAPS;
  localparam int VALID_BLOCKS = TAPS + 2;
  localparam int COUNT_WIDTH = $clog2(VALID_BLOCKS + 1);
  localparam logic [6:0] LAST_STEP = 7'(ISSUE_STEPS);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(VALID_BLOCKS);

  // ISSUE SEQUENCER

  logic                   issue_run;
  logic [6:0]             issue_step;
  logic                   issue_active;
  logic [6:0]             step;
  logic [4:0]             group;
  logic [1:0]             phase;
  logic                   issue_block_valid;
  logic [7:0]             block_address;
  logic [COUNT_WIDTH-1:0] block_count;

  // Reads start one edge before the word is complete, since the current word is read last.
  assign issue_active = word_ahead | issue_run;
  assign step = word_ahead ? 7'd0 : issue_step;
  assign group = step[6:2];
  assign phase = step[1:0];

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      issue_run <= 1'b0;
      issue_step <= 7'd0;
    end else if (issue_active) begin
      issue_run <= (step != LAST_STEP);
      issue_step <= step + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      issue_block_valid <= 1'b0;
    end else if (word_ahead) begin
      issue_block_valid <= (block_count == FULL_COUNT);
    end
  end

  // Block index and fill count advance after the last history read of a block.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      block_address <= 8'd0;
      block_count <= '0;
    end else if (issue_active && step == LAST_STEP) begin
      block_address <= block_address + 8'd1;
      if (block_count != FULL_COUNT) begin
        block_count <= block_count + 1'b1;
      end
    end
  end

  // HISTORY SRAM COMMANDS

  logic [7:0]  pair_issue;
  logic [7:0]  offset_x;
  logic [7:0]  offset_y;
  logic        in_sequence;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_rdata;

  // Pairs run from the outermost tap inwards, so the current word is read last.
  assign pair_issue = 8'(PAIRS - 1) - 8'(group);
  assign offset_x = pair_issue;
  assign offset_y = 8'(TAPS - 1) - pair_issue;
  assign in_sequence = issue_active && (step < LAST_STEP);

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= 8'd0;
    end else if (in_sequence && phase == 2'd0) begin
      sram_enable <= 1'b1;
      sram_write <= 1'b0;
      sram_address <= block_address - offset_x;
    end else if (in_sequence && phase == 2'd1) begin
      sram_enable <= 1'b1;
      sram_write <= 1'b0;
      sram_address <= block_address - offset_y;
    end else if (in_sequence && phase == 2'd2 && group == 5'd0) begin
      sram_enable <= 1'b1;
      sram_write <= 1'b1;
      sram_address <= block_address;
    end else begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end
  end

  sram_1p_256x64 u_history (
    .clk     (clk),
    .enable  (sram_enable),
    .write   (sram_write),
    .address (sram_address),
    .wdata   (word),
    .rdata   (sram_rdata)
  );

  // MAC CONTROL

  logic       hold_load;
  logic       sum_load;
  logic [7:0] pair_sum;
  logic       use_x;
  logic       use_y;
  logic       sum_valid;
  logic [1:0] sum_channel;
  logic       sum_first;
  logic       sum_last;
  logic       sum_block_valid;
  logic       partial_valid;
  logic       partial_first;
  logic       partial_last;
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic       output_load;
  logic       datapath_enable;
  logic       datapath_clk;

  logic [4:0] run_group;

  // A pair is summed only while the sequence runs, never at its first step, so the sum controls take the
  // group from the step register and keep the block word's arrival out of the pre-adder's operands.
  assign run_group = issue_step[6:2];
  assign hold_load = issue_active && (phase == 2'd3);
  assign sum_load = !word_ahead && issue_run && (issue_step[1:0] == 2'd0) && (run_group != 5'd0);
  assign pair_sum = 8'(PAIRS) - 8'(run_group);

  // A history index below zero reads as zero.
  assign use_x = 8'(block_count) >= pair_sum;
  assign use_y = 8'(block_count) >= 8'(TAPS - 1) - pair_sum;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sum_valid <= 1'b0;
      sum_channel <= 2'd0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else if (sum_load) begin
      sum_valid <= 1'b1;
      sum_channel <= 2'd0;
      sum_first <= (run_group == 5'd1);
      sum_last <= (pair_sum == 8'd0);
    end else begin
      sum_valid <= sum_valid && (sum_channel != 2'd3);
      sum_channel <= sum_channel + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      sum_block_valid <= 1'b0;
    end else if (sum_load && pair_sum == 8'd0) begin
      sum_block_valid <= issue_block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      output_load <= 1'b0;
    end else begin
      partial_valid <= sum_valid;
      partial_first <= sum_first;
      partial_last <= sum_last && (sum_channel == 2'd3);
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
      output_load <= product_valid && product_last;
    end
  end

  assign datapath_enable = !clear_n || issue_active || sum_valid || partial_valid || product_valid || output_load;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // READ DATA AND PRE-ADDER

  logic        [63:0]  read_data;
  logic        [63:0]  hold_data;
  logic        [67:0]  sums;
  logic signed [17:0]  tap_operand;
  logic        [67:0]  sums_next;
  logic        [17:0]  tap_words [PAIRS];

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      tap_words[k] = taps[18*k +: 18];
    end
  end

  // Read data is registered at the macro pins with no reset or enable in front, and zeroed after.
  always_ff @(posedge datapath_clk) begin
    read_data <= sram_rdata;
  end

  always_ff @(posedge datapath_clk) begin
    if (!clear_n) begin
      hold_data <= 64'd0;
    end else if (hold_load) begin
      hold_data <= read_data;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [16:0] sample_x;
      logic signed [16:0] sample_y;
      sample_x = use_x ? 17'(signed'(hold_data[16*c +: 16])) : 17'sd0;
      sample_y = use_y ? 17'(signed'(read_data[16*c +: 16])) : 17'sd0;
      sums_next[17*c +: 17] = sample_x + sample_y;
    end
  end

  // The upper half-product takes its own copy of the channel due, held inverted because synthesis would
  // merge two equal registers.
  logic [16:0] sample_sum_inverted;

  always_ff @(posedge datapath_clk) begin
    if (!clear_n) begin
      sums <= 68'd0;
      sample_sum_inverted <= 17'h1ffff;
      tap_operand <= 18'sd0;
    end else if (sum_load) begin
      sums <= sums_next;
      sample_sum_inverted <= ~sums_next[16:0];
      tap_operand <= signed'(tap_words[pair_sum[INDEX_WIDTH-1:0]]);
    end else begin
      sums <= {17'd0, sums[67:17]};
      sample_sum_inverted <= ~sums[33:17];
    end
  end

  // MULTIPLY

  logic signed [16:0] sample_sum;
  logic signed [16:0] sample_sum_high;
  logic signed [25:0] partial_low;
  logic signed [25:0] partial_high;
  logic signed [34:0] product;

  // The tap is split at bit 9 so that each half-product and their sum fit one cycle.
  assign sample_sum = signed'(sums[16:0]);
  assign sample_sum_high = signed'(~sample_sum_inverted);

  always_ff @(posedge datapath_clk) begin
    if (!clear_n) begin
      partial_low <= 26'sd0;
      partial_high <= 26'sd0;
    end else begin
      partial_low <= sample_sum * signed'({1'b0, tap_operand[8:0]});
      partial_high <= sample_sum_high * signed'(tap_operand[17:9]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!clear_n) begin
      product <= 35'sd0;
    end else begin
      product <= (35'(partial_high) <<< 9) + 35'(partial_low);
    end
  end

  // ACCUMULATE

  logic signed [39:0] accumulator [4];
  logic signed [39:0] accumulator_next;

  // The four channels rotate through the chain, so stage 3 holds the channel that is due.
  assign accumulator_next = 40'(product) + (product_first ? 40'sd0 : accumulator[3]);

  always_ff @(posedge datapath_clk) begin
    if (!clear_n) begin
      for (int c = 0; c < 4; c++) begin
        accumulator[c] <= 40'sd0;
      end
    end else if (product_valid) begin
      accumulator[0] <= accumulator_next;
      accumulator[1] <= accumulator[0];
      accumulator[2] <= accumulator[1];
      accumulator[3] <= accumulator[2];
    end
  end

  // OUTPUT

  logic [71:0] saturated;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic signed [22:0] scaled;
      scaled = 23'(accumulator[3 - c] >>> 17);
      if (scaled > 23'sd131071) begin
        saturated[18*c +: 18] = 18'h1ffff;
      end else if (scaled < -23'sd131072) begin
        saturated[18*c +: 18] = 18'h20000;
      end else begin
        saturated[18*c +: 18] = scaled[17:0];
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!clear_n) begin
      out_sample <= 72'd0;
    end else if (output_load) begin
      out_sample <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      out_valid <= 1'b0;
      out_block_valid <= 1'b0;
    end else begin
      out_valid <= output_load;
      out_block_valid <= output_load && sum_block_valid;
    end
  end

  // Stage count from the history word to the filter output.
  assert property (@(posedge clk) disable iff (!clear_n) out_valid |-> $past(word_ahead, 2 * TAPS + 8));

endmodule
