// Adaptation engine with four sequencers on one multiplier, and the neutral tables after reset.
module adaptation_engine
  import engine_operation_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  // settings
  input  logic [2:0]              length_code,
  input  logic [3:0]              step_shift,
  input  logic [3:0][15:0]        reference_amplitude,
  // slices and capture buffers
  input  logic [3:0]              result_valid,
  input  logic [3:0]              freeze,
  input  logic [3:0][7:0]         write_pointer,
  output logic [3:0]              capture_slot,
  output logic [3:0]              capture_read,
  output logic [3:0][7:0]         capture_address,
  input  logic [3:0][31:0]        capture_rdata,
  // tables
  output logic [3:0]              table_request,
  output logic [3:0][7:0]         table_address,
  output logic [3:0][31:0]        table_wdata,
  output logic                    neutral_done,
  // pass state
  output logic [3:0]              pass_end,
  output logic [3:0][15:0]        pass_count,
  output logic [3:0][2:0][23:0]   coefficient
);

  logic [1:0]              slot;
  logic [3:0]              slot_consume;
  logic [7:0]              neutral_address;
  logic                    neutral_request;
  logic [3:0][23:0]        operand_a;
  logic [3:0]              operand_a_sum;
  logic [3:0][15:0]        operand_b;
  logic [3:0]              multiplier_busy;
  logic                    multiplier_clk;
  logic signed [39:0]      product;
  logic signed [24:0]      product_scaled;
  logic signed [24:0]      product_step;
  logic [1:0]              consumer;
  logic [3:0][3:0]         operation;
  logic [3:0][26:0]        addend;
  logic [3:0][23:0]        increment;
  logic                    next_select_step;
  logic                    next_select_increment;
  logic                    next_subtract;
  logic signed [26:0]      next_addend;
  logic signed [23:0]      next_increment;
  logic signed [26:0]      sum;
  logic signed [23:0]      sum_saturated;
  logic signed [15:0]      square;
  logic signed [15:0]      cube;
  logic signed [15:0]      value;
  logic [3:0]              sequencer_request;
  logic [3:0][7:0]         sequencer_address;
  logic [3:0][31:0]        sequencer_wdata;

  // SLOTS

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      capture_slot[n] = (slot == 2'(n));
      slot_consume[n] = (slot == 2'(n + 3));
    end
  end

  // NEUTRAL TABLES

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      neutral_address <= 8'd0;
      neutral_done <= 1'b0;
    end else if (!neutral_done) begin
      neutral_address <= neutral_address + 8'd1;
      if (neutral_address == 8'd255) begin
        neutral_done <= 1'b1;
      end
    end
  end

  assign neutral_request = reset_n & ~neutral_done;

  // MULTIPLIER

  clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (|multiplier_busy),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  engine_multiplier u_multiplier (
    .clk            (multiplier_clk),
    .slot           (slot),
    .operand_a      (operand_a),
    .operand_a_sum  (operand_a_sum),
    .sum_saturated  (sum_saturated),
    .operand_b      (operand_b),
    .step_shift     (step_shift),
    .product        (product),
    .product_scaled (product_scaled),
    .product_step   (product_step)
  );

  // SHARED ARITHMETIC

  // A product issued in slot N is ready three cycles later, when the slot index is N - 1. The request of that
  // sequencer is registered one cycle ahead, so the adder starts from registers.
  assign consumer = slot + 2'd2;

  always_ff @(posedge multiplier_clk) begin
    next_select_step <= (operation[consumer] >= OP_UPDATE0) && (operation[consumer] <= OP_UPDATE3);
    next_select_increment <= (operation[consumer] == OP_COEFFICIENT);
    next_subtract <= (operation[consumer] >= OP_ESTIMATE0) && (operation[consumer] <= OP_ESTIMATE3);
    next_addend <= addend[consumer];
    next_increment <= increment[consumer];
  end

  engine_arithmetic u_arithmetic (
    .clk              (multiplier_clk),
    .select_step      (next_select_step),
    .select_increment (next_select_increment),
    .addend           (next_addend),
    .increment        (next_increment),
    .subtract         (next_subtract),
    .product          (product),
    .product_scaled   (product_scaled),
    .product_step     (product_step),
    .sum              (sum),
    .sum_saturated    (sum_saturated),
    .square           (square),
    .cube             (cube),
    .value            (value)
  );

  // SEQUENCERS

  for (genvar n = 0; n < 4; n++) begin : g_sequencer
    engine_sequencer u_sequencer (
      .clk                 (clk),
      .reset_n             (reset_n),
      .scan_en             (scan_en),
      .slot_issue          (capture_slot[n]),
      .slot_consume        (slot_consume[n]),
      .length_code         (length_code),
      .reference_amplitude (reference_amplitude[n]),
      .result_valid        (result_valid[n]),
      .freeze              (freeze[n]),
      .write_pointer       (write_pointer[n]),
      .capture_read        (capture_read[n]),
      .capture_address     (capture_address[n]),
      .capture_rdata       (capture_rdata[n]),
      .operand_a           (operand_a[n]),
      .operand_a_sum       (operand_a_sum[n]),
      .operand_b           (operand_b[n]),
      .multiplier_busy     (multiplier_busy[n]),
      .operation           (operation[n]),
      .addend              (addend[n]),
      .increment           (increment[n]),
      .sum                 (sum),
      .sum_saturated       (sum_saturated),
      .square              (square),
      .cube                (cube),
      .value               (value),
      .table_request       (sequencer_request[n]),
      .table_address       (sequencer_address[n]),
      .table_wdata         (sequencer_wdata[n]),
      .pass_end            (pass_end[n]),
      .pass_count          (pass_count[n]),
      .coefficient         (coefficient[n])
    );
  end

  // TABLE REQUESTS

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (neutral_request) begin
        table_request[n] = 1'b1;
        table_address[n] = neutral_address;
        table_wdata[n] = 32'd0;
      end else begin
        table_request[n] = sequencer_request[n];
        table_address[n] = sequencer_address[n];
        table_wdata[n] = sequencer_wdata[n];
      end
    end
  end

endmodule
