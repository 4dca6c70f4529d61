// Engine sequencer of one slice, running the LMS fit and the chunked table rewrite on its own multiplier.
module engine_sequencer #(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  // settings
  input  logic [2:0]          length_code,
  input  logic [3:0]          step_shift,
  input  logic [15:0]         reference_amplitude,
  // slice and capture buffer
  input  logic                result_valid,
  input  logic                slice_held,       // slice clk_dsp side in reset
  input  logic                freeze,
  input  logic [7:0]          write_pointer,
  output logic                capture_slot,     // capture port B belongs to us this cycle
  output logic                capture_read,
  output logic [7:0]          capture_address,
  input  logic [31:0]         capture_rdata,
  // table
  output logic                table_request,
  output logic [7:0]          table_address,
  output logic [31:0]         table_wdata,
  // pass
  output logic                pass_end,         // pass completed or ended by a slice reset
  output logic [15:0]         pass_count,
  output logic [2:0][23:0]    coefficient
);

  import engine_operation_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    FIT_READ,
    FIT,
    COEFFICIENT,
    EVALUATE,
    CHUNK_WAIT,
    CHUNK_WRITE
  } state_t;

  localparam logic signed [15:0] BASIS_CONSTANT = 16'sd32767;

  state_t     state;
  logic [3:0] issued_operation;
  logic [3:0] pending_operation;           // adder result to write, one cycle after the product
  logic [1:0] pending_index;
  logic [2:0] issued_index;

  logic [3:0] step;
  logic [7:0] entry;
  logic [7:0] base;
  logic [8:0] result_count;
  logic [5:0] chunk;
  logic [1:0] write_index;
  logic [7:0] table_entry;
  logic [2:0] evaluation_index;
  logic [2:0] read_pipe;
  logic [31:0] capture_word;
  logic       first_entry;

  logic [3:0] phase;                       // one-hot, bit 0 in our issue cycle
  logic       slot_issue;                  // multiplier operands and capture port B belong to us
  logic       slot_consume;                // our last product reaches the adder

  logic [2:0]  length_setting;
  logic [3:0]  shift_setting;
  logic [15:0] amplitude_setting;
  logic        ending;
  logic        result_due;
  logic        chunk_start;
  logic        stop;
  logic        pass_done;
  logic        commit;
  logic [8:0] fit_length;
  logic [7:0] last_entry;
  logic [8:0] chunk_offset;

  logic       settings_clk;
  logic       capture_clk;
  logic       polynomial_clk;
  logic [3:0] delta_clk;
  logic [3:0] delta_write;
  logic       accumulator_clk;
  logic       accumulator_write;
  logic [4:0] word_clk;
  logic [4:0] word_write;
  logic [4:0] value_write;                 // a Horner value for word N
  logic multiplier_clk;
  logic multiplier_busy;

  logic [23:0]        operand_a;
  logic               operand_a_sum;
  logic [15:0]        operand_b;
  logic [3:0]         operation;
  logic signed [26:0] addend;
  logic signed [23:0] increment;
  logic signed [39:0] product;
  logic signed [24:0] product_step;
  logic [3:0]         product_shift;
  logic               select_increment;
  logic               subtract;
  logic signed [26:0] sum;
  logic signed [23:0] sum_saturated;
  logic signed [15:0] square;
  logic signed [15:0] cube;
  logic signed [15:0] value;
  logic coefficient_step;
  logic consume;
  logic load;
  logic chunk_shift;
  logic pass_start;

  // DATAPATH REGISTERS

  // The fit keeps x, x2, x3, the phase difference and the first phase in the five words, and the
  // rewrite keeps the table values v(4j) to v(4j+4) in the same words.
  logic signed [4:0][15:0] word;
  logic signed [26:0]      accumulator;    // 256 (psi - psi_0) less the estimate, then e, then the Horner term
  logic signed [3:0][23:0] delta;          // d0 to d3, then d0 and the pass's new c1 to c3
  logic signed [2:0][23:0] polynomial;     // c1 to c3 of the slice

  // SLOTS

  // We own the cycles whose index modulo 4 is our lane, as the capture buffer's port B arbitration expects. The
  // phase is kept one-hot so that the multiplier's selects come straight from flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= 4'd1 << ((4 - LANE) % 4);
    end else begin
      phase <= {phase[2:0], phase[3]};
    end
  end

  assign slot_issue = phase[0];
  assign slot_consume = phase[3];
  assign capture_slot = slot_issue;

  // PASS SETTINGS

  // Taken up to the edge of the freeze, where the capture buffer decides on the same values, and kept
  // to the end of the pass, so a write during a pass acts from the next one.
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      ((state == IDLE) & ~freeze),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    length_setting <= length_code;
    shift_setting <= step_shift;
    amplitude_setting <= reference_amplitude;
  end

  always_comb begin
    case (length_setting)
      3'd0: begin
        fit_length = 9'd16;
        chunk_offset = 9'd16;
      end
      3'd1: begin
        fit_length = 9'd32;
        chunk_offset = 9'd28;
      end
      3'd2: begin
        fit_length = 9'd64;
        chunk_offset = 9'd52;
      end
      3'd3: begin
        fit_length = 9'd128;
        chunk_offset = 9'd100;
      end
      default: begin
        fit_length = 9'd256;
        chunk_offset = 9'd196;
      end
    endcase
  end

  assign last_entry = 8'(fit_length - 9'd1);

  // CONTROL

  assign pass_start = (state == IDLE) & freeze;
  assign result_due = result_count >= (chunk_offset + 9'(chunk));
  assign chunk_start = (state == CHUNK_WAIT) & slot_issue & result_due;
  assign commit = chunk_start & (chunk == 6'd0);
  assign pass_done = (state == CHUNK_WRITE) & (write_index == 2'd3) & (chunk == 6'd63);

  // A slice reset ends the pass. A chunk whose result has come is still written, so the table follows
  // the result index whatever cycle the reset lands in.
  assign stop = slice_held | ending;

  always_comb begin
    case (state)
      IDLE: begin
        pass_end = 1'b0;
      end
      CHUNK_WAIT: begin
        pass_end = stop & ~result_due;
      end
      CHUNK_WRITE: begin
        pass_end = (write_index == 2'd3) & ((chunk == 6'd63) | stop);
      end
      default: begin
        pass_end = stop;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n || (state == IDLE)) begin
      ending <= 1'b0;
    end else if (slice_held) begin
      ending <= 1'b1;
    end
  end

  // The coefficient update uses the adder in our consume cycles once the last product has landed
  assign coefficient_step = slot_consume & (state == COEFFICIENT) & (issued_operation == OP_NONE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      step <= 4'd0;
      entry <= 8'd0;
      base <= 8'd0;
      result_count <= 9'd0;
      chunk <= 6'd0;
      write_index <= 2'd0;
      table_entry <= 8'd0;
      evaluation_index <= 3'd0;
      pass_count <= 16'd0;
    end else begin
      if (result_valid) begin
        result_count <= result_count + 9'd1;
      end

      case (state)
        IDLE: begin
          if (freeze) begin
            base <= write_pointer - 8'(fit_length);
            result_count <= 9'd0;
            chunk <= 6'd0;
            table_entry <= 8'd0;
            evaluation_index <= 3'd0;
            state <= FIT_READ;
          end
        end
        FIT_READ: begin
          if (stop) begin
            state <= IDLE;
          end else if (slot_issue) begin
            step <= 4'd0;
            entry <= 8'd0;
            state <= FIT;
          end
        end
        FIT: begin
          if (stop) begin
            state <= IDLE;
          end else if (slot_issue) begin
            if (step != 4'd9) begin
              step <= step + 4'd1;
            end else begin
              step <= 4'd0;
              entry <= entry + 8'd1;
              if (entry == last_entry) begin
                state <= COEFFICIENT;
              end
            end
          end
        end
        COEFFICIENT: begin
          if (stop) begin
            state <= IDLE;
          end else if (coefficient_step) begin
            step <= step + 4'd1;
            if (step == 4'd2) begin
              step <= 4'd0;
              table_entry <= 8'd0;
              evaluation_index <= 3'd0;
              state <= EVALUATE;
            end
          end
        end
        EVALUATE: begin
          if (stop) begin
            state <= IDLE;
          end else if (slot_issue) begin
            step <= step + 4'd1;
            if (step == 4'd2) begin
              step <= 4'd0;
              table_entry <= table_entry + 8'd1;
              evaluation_index <= evaluation_index + 3'd1;
              if ((evaluation_index == 3'd4) || (table_entry == 8'd255)) begin
                state <= CHUNK_WAIT;
              end
            end
          end
        end
        CHUNK_WAIT: begin
          // Checked in our own slot only, so the last Horner product has landed
          if (chunk_start) begin
            write_index <= 2'd0;
            state <= CHUNK_WRITE;
          end else if (stop && !result_due) begin
            state <= IDLE;
          end
        end
        CHUNK_WRITE: begin
          write_index <= write_index + 2'd1;
          if (write_index == 2'd3) begin
            if (pass_done) begin
              pass_count <= pass_count + 16'd1;
              state <= IDLE;
            end else if (stop) begin
              state <= IDLE;
            end else begin
              chunk <= chunk + 6'd1;
              evaluation_index <= 3'd1;
              state <= EVALUATE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CAPTURE READ

  assign capture_read = slot_issue & ((state == FIT_READ) | ((state == FIT) & (step == 4'd8) & (entry != last_entry)));

  always_comb begin
    if (state == FIT_READ) begin
      capture_address = base;
    end else begin
      capture_address = base + entry + 8'd1;
    end
  end

  // The read word is registered before the subtractions, because the buffer's bypass select fans out to all
  // 32 bits. The load still lands before the next issue that uses the words. A read left over from a pass
  // that a slice reset ended is dropped at the next pass start, so it cannot clear the first entry.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= capture_rdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pipe <= 3'd0;
      first_entry <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], capture_read};
      if (pass_start) begin
        read_pipe <= 3'd0;
        first_entry <= 1'b1;
      end else if (load) begin
        first_entry <= 1'b0;
      end
    end
  end

  // OPERANDS

  logic signed [16:0] table_difference;
  logic signed [15:0] table_amplitude;

  assign table_difference = $signed({1'b0, table_entry, 8'd0}) - $signed({1'b0, amplitude_setting});

  // Registered to keep the subtraction off the operand path. The entry moves only in our issue cycles
  // and is zero on entry to the rewrite, so the value is current at every issue.
  always_ff @(posedge clk) begin
    table_amplitude <= table_difference[16:1];
  end

  always_comb begin
    operand_a = accumulator[23:0];
    operand_a_sum = 1'b0;
    operand_b = BASIS_CONSTANT;

    // e and the Horner term are written in our own issue cycle, so they are taken from the adder
    if ((pending_operation == OP_ESTIMATE3) || (pending_operation == OP_HORNER3) || (pending_operation == OP_HORNER2)) begin
      operand_a_sum = 1'b1;
    end

    if (state == EVALUATE) begin
      operand_b = table_amplitude;
      if (step == 4'd0) begin
        operand_a = delta[3];
        operand_a_sum = 1'b0;
      end
    end else begin
      case (step)
        4'd0: begin
          operand_a = 24'($signed(word[0]));
          operand_a_sum = 1'b0;
          operand_b = word[0];
        end
        4'd1: begin
          operand_a = 24'($signed(word[1]));
          operand_a_sum = 1'b0;
          operand_b = word[0];
        end
        4'd2: begin
          operand_a = delta[0];
          operand_a_sum = 1'b0;
        end
        4'd3: begin
          operand_a = delta[1];
          operand_a_sum = 1'b0;
          operand_b = word[0];
        end
        4'd4: begin
          operand_a = delta[2];
          operand_a_sum = 1'b0;
          operand_b = word[1];
        end
        4'd5: begin
          operand_a = delta[3];
          operand_a_sum = 1'b0;
          operand_b = word[2];
        end
        4'd7: begin
          operand_b = word[0];
        end
        4'd8: begin
          operand_b = word[1];
        end
        4'd9: begin
          operand_b = word[2];
        end
        default: begin
          operand_b = BASIS_CONSTANT;
        end
      endcase
    end

    // c3 of the coefficient update lands in the cycle of the first Horner issue
    if ((state == EVALUATE) && (step == 4'd0) && (pending_operation == OP_COEFFICIENT)) begin
      operand_a_sum = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_operation <= OP_NONE;
      issued_index <= 3'd0;
    end else if (slot_issue) begin
      issued_index <= evaluation_index;
      if (state == FIT) begin
        issued_operation <= step + 4'd1;
      end else if (state == EVALUATE) begin
        issued_operation <= OP_HORNER3 + step;
      end else begin
        issued_operation <= OP_NONE;
      end
    end
  end

  // The arithmetic registers its request on the multiplier clock, so the coefficient steps keep it running
  assign multiplier_busy = (state == FIT) | (state == COEFFICIENT) | (state == EVALUATE) | (issued_operation != OP_NONE);

  // ARITHMETIC REQUEST

  assign operation = (state == COEFFICIENT) && (issued_operation == OP_NONE) ? OP_COEFFICIENT : issued_operation;
  assign increment = delta[step[1:0] + 2'd1];

  always_comb begin
    case (operation)
      OP_ESTIMATE0: begin
        addend = 27'($signed(word[3])) <<< 8;
      end
      OP_ESTIMATE1,
      OP_ESTIMATE2,
      OP_ESTIMATE3: begin
        addend = accumulator;
      end
      OP_UPDATE0,
      OP_UPDATE1,
      OP_UPDATE2,
      OP_UPDATE3: begin
        addend = 27'($signed(delta[operation[1:0] - 2'd3]));
      end
      OP_HORNER3: begin
        addend = 27'($signed(delta[2]));
      end
      OP_HORNER2: begin
        addend = 27'($signed(delta[1]));
      end
      OP_COEFFICIENT: begin
        addend = 27'($signed(polynomial[step[1:0]]));
      end
      default: begin
        addend = 27'sd0;
      end
    endcase
  end

  // DATAPATH

  logic signed [16:0] amplitude_difference;
  logic [15:0]        entry_phase;

  assign consume = slot_consume & (issued_operation != OP_NONE);
  assign amplitude_difference = $signed({1'b0, capture_word[31:16]}) - $signed({1'b0, amplitude_setting});
  assign entry_phase = capture_word[15:0];
  assign load = read_pipe[2];
  assign chunk_shift = (state == CHUNK_WRITE) & (write_index == 2'd3) & (chunk != 6'd63);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_operation <= OP_NONE;
      pending_index <= 2'd0;
    end else begin
      pending_index <= step[1:0];
      if (coefficient_step) begin
        pending_operation <= OP_COEFFICIENT;
      end else if (consume && (issued_operation >= OP_ESTIMATE0) && (issued_operation <= OP_HORNER2)) begin
        pending_operation <= issued_operation;
      end else begin
        pending_operation <= OP_NONE;
      end
    end
  end

  // Each datapath register below has a clock gate of its own in place of a hold multiplexer. The gate's enable
  // is exactly the condition under which the register takes a new value.

  // POLYNOMIAL

  // The new polynomial stays in the delta words through the rewrite and becomes the slice's with chunk 0,
  // so a pass that a slice reset ends before chunk 0 leaves the polynomial as it was.
  clock_gate u_polynomial_gate (
    .clk         (clk),
    .enable      (commit | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (polynomial_clk)
  );

  always_ff @(posedge polynomial_clk) begin
    if (!reset_n) begin
      polynomial <= '0;
    end else begin
      polynomial <= delta[3:1];
    end
  end

  // DELTA WORDS

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      delta_write[i] = (pending_operation == OP_UPDATE0 + 4'(i))
        | ((pending_operation == OP_COEFFICIENT) && ((pending_index + 2'd1) == 2'(i)));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_delta
    clock_gate u_delta_gate (
      .clk         (clk),
      .enable      (pass_start | delta_write[i]),
      .test_enable (scan_en),
      .gated_clk   (delta_clk[i])
    );

    always_ff @(posedge delta_clk[i]) begin
      if (pass_start) begin
        delta[i] <= '0;
      end else begin
        delta[i] <= sum_saturated;
      end
    end
  end

  // ACCUMULATOR

  assign accumulator_write = (pending_operation >= OP_ESTIMATE0) && (pending_operation <= OP_ESTIMATE3)
    || (pending_operation == OP_HORNER3) || (pending_operation == OP_HORNER2);

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_write),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (pending_operation <= OP_ESTIMATE2) begin
      accumulator <= sum;
    end else begin
      accumulator <= 27'(sum_saturated);
    end
  end

  // FIT AND TABLE WORDS

  // A load overrides a Horner value in the same cycle, and a chunk shift overrides both in word 0
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      value_write[i] = consume && (issued_operation == OP_HORNER1) && (issued_index == 3'(i));
    end
  end

  assign word_write[0] = value_write[0] | load | chunk_shift;
  assign word_write[1] = value_write[1] | (consume & (issued_operation == OP_SQUARE));
  assign word_write[2] = value_write[2] | (consume & (issued_operation == OP_CUBE));
  assign word_write[3] = value_write[3] | load;
  assign word_write[4] = value_write[4] | (load & first_entry);

  for (genvar i = 0; i < 5; i++) begin : g_word
    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_write[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    if (chunk_shift) begin
      word[0] <= word[4];
    end else if (load) begin
      word[0] <= amplitude_difference[16:1];
    end else begin
      word[0] <= value;
    end
  end

  always_ff @(posedge word_clk[1]) begin
    if (issued_operation == OP_SQUARE) begin
      word[1] <= square;
    end else begin
      word[1] <= value;
    end
  end

  always_ff @(posedge word_clk[2]) begin
    if (issued_operation == OP_CUBE) begin
      word[2] <= cube;
    end else begin
      word[2] <= value;
    end
  end

  always_ff @(posedge word_clk[3]) begin
    if (!load) begin
      word[3] <= value;
    end else if (first_entry) begin
      word[3] <= 16'sd0;
    end else begin
      word[3] <= entry_phase - word[4];
    end
  end

  always_ff @(posedge word_clk[4]) begin
    if (load && first_entry) begin
      word[4] <= entry_phase;
    end else begin
      word[4] <= value;
    end
  end

  // MULTIPLIER AND ADDER

  clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (multiplier_busy),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  // The request goes to the adder in the cycle before the consume cycle, the multiplier's third. Products
  // other than the d updates are taken unshifted.
  assign product_shift = ((operation >= OP_UPDATE0) && (operation <= OP_UPDATE3)) ? shift_setting : 4'd0;
  assign select_increment = (operation == OP_COEFFICIENT);
  assign subtract = (operation >= OP_ESTIMATE0) && (operation <= OP_ESTIMATE3);

  engine_multiplier u_multiplier (
    .clk           (multiplier_clk),
    .phase         (phase),
    .operand_a     (operand_a),
    .operand_a_sum (operand_a_sum),
    .sum_saturated (sum_saturated),
    .operand_b     (operand_b),
    .step_shift    (product_shift),
    .product       (product),
    .product_step  (product_step)
  );

  engine_arithmetic u_arithmetic (
    .clk              (multiplier_clk),
    .select_increment (select_increment),
    .subtract         (subtract),
    .addend           (addend),
    .increment        (increment),
    .product          (product),
    .product_step     (product_step),
    .sum              (sum),
    .sum_saturated    (sum_saturated),
    .square           (square),
    .cube             (cube),
    .value            (value)
  );

  // TABLE REWRITE

  logic signed [15:0] slope_upper;
  logic signed [15:0] slope_lower;
  logic signed [16:0] slope_wide;
  logic signed [15:0] slope;

  always_comb begin
    if ((chunk == 6'd63) && (write_index == 2'd3)) begin
      slope_upper = word[3];
      slope_lower = word[2];
    end else begin
      slope_upper = word[3'(write_index) + 3'd1];
      slope_lower = word[write_index];
    end
  end

  assign slope_wide = 17'(slope_upper) - 17'(slope_lower);

  always_comb begin
    if (slope_wide[16] == slope_wide[15]) begin
      slope = slope_wide[15:0];
    end else if (slope_wide[16]) begin
      slope = -16'sd32768;
    end else begin
      slope = 16'sh7fff;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_request <= 1'b0;
    end else begin
      table_request <= (state == CHUNK_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    table_address <= {chunk, write_index};
    table_wdata <= {slope, word[write_index]};
  end

  assign coefficient = polynomial;

  // Results come at least 84 cycles apart, so each chunk is ready before the result that starts it
  chunk_ready : assert property (@(posedge clk) disable iff (!reset_n)
    !(result_valid && ((state == FIT_READ) || (state == FIT) || (state == COEFFICIENT) || (state == EVALUATE))
      && ((result_count + 9'd1) >= (chunk_offset + 9'(chunk)))));

  // The registered table amplitude relies on this
  rewrite_start : assert property (@(posedge clk) disable iff (!reset_n)
    (state == COEFFICIENT) |-> (table_entry == 8'd0));

endmodule
