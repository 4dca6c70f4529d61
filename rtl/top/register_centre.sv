// Register centre beside the bridge, launching the register bus to both halves and checking every answer.
module register_centre (
  input  logic        clk,
  input  logic        reset_n,
  // bridge
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  input  logic        access_abort,
  output logic        access_done,
  output logic [31:0] access_rdata,
  // register bus, west and east
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_wdata,
  output logic        bus_tag,
  output logic        bus_abort,
  // returns of stations 1 and 2
  input  logic        west_valid,
  input  logic        west_tag,
  input  logic [31:0] west_data,
  input  logic        east_valid,
  input  logic        east_tag,
  input  logic [31:0] east_data
);

  logic        top_window;
  logic        lane_register;
  logic [1:0]  lane;
  logic        all_control;
  logic        all_status;
  logic        control_read;
  logic        waiting;
  logic        need_west;
  logic        need_east;
  logic        west_seen;
  logic        east_seen;
  logic        west_taken;
  logic        east_taken;
  logic        west_have;
  logic        east_have;
  logic [31:0] local_data;
  logic [31:0] collected;
  logic [3:0]  engine_enable;
  logic [2:0]  length_code;
  logic [3:0]  step_shift;

  // LAUNCH

  // The bridge's clk_fab registers are taken here before any decode, so their path into this clock
  // domain ends at a register beside the bridge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
      bus_tag <= 1'b0;
      bus_abort <= 1'b0;
    end else begin
      bus_valid <= access_start;
      bus_abort <= access_abort;
      if (access_start) begin
        bus_tag <= ~bus_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= access_write;
    bus_address <= access_address;
    bus_wdata <= access_wdata;
  end

  // DECODE

  assign top_window = (bus_address[15:12] == 4'h0);
  assign all_control = top_window && (bus_address[11:2] == 10'd1) && bus_write;
  assign all_status = top_window && (bus_address[11:2] == 10'd2) && !bus_write;
  assign control_read = top_window && (bus_address[11:2] == 10'd1) && !bus_write;

  always_comb begin
    lane = bus_address[11:10];
    lane_register = 1'b0;

    case (bus_address[15:12])
      4'h0: begin
        if (bus_address[11:7] == 5'd0) begin
          if ((bus_address[6:4] >= 3'd1) && (bus_address[6:4] <= 3'd3)) begin
            lane = bus_address[3:2];
            lane_register = 1'b1;
          end else if (bus_address[6]) begin
            lane = bus_address[5:4];
            lane_register = (bus_address[3:2] != 2'd3);
          end
        end else if ((bus_address[11:7] == 5'd1) && (bus_address[6:4] == 3'd1)) begin
          lane = bus_address[3:2];
          lane_register = 1'b1;
        end
      end
      4'h1: begin
        lane = bus_address[9:8];
        lane_register = 1'b1;
      end
      4'h2,
      4'h4: begin
        lane_register = 1'b1;
      end
      default: begin
        lane_register = 1'b0;
      end
    endcase
  end

  // ENGINE CONTROL

  // Every write that changes an enable passes here, so the copy answers ENGINE_CONTROL reads without a trip
  // to the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_enable <= 4'd0;
      length_code <= 3'd0;
      step_shift <= 4'd0;
    end else if (bus_valid && bus_write) begin
      if (all_control) begin
        engine_enable <= bus_wdata[3:0];
        length_code <= bus_wdata[6:4];
        step_shift <= bus_wdata[11:8];
      end else if (lane_register && top_window && bus_address[7]) begin
        engine_enable[lane] <= bus_wdata[0];
      end
    end
  end

  // ANSWERS

  assign west_taken = waiting & west_valid & (west_tag == bus_tag);
  assign east_taken = waiting & east_valid & (east_tag == bus_tag);
  assign west_have = west_seen | west_taken;
  assign east_have = east_seen | east_taken;

  // An access that the centre answers itself needs neither side, so it completes in the cycle after its launch
  assign access_done = waiting & (~need_west | west_have) & (~need_east | east_have);
  assign access_rdata = collected | (west_taken ? west_data : 32'd0) | (east_taken ? east_data : 32'd0)
                        | local_data;

  always_ff @(posedge clk) begin
    if (!reset_n || access_abort || access_done) begin
      waiting <= 1'b0;
      need_west <= 1'b0;
      need_east <= 1'b0;
      west_seen <= 1'b0;
      east_seen <= 1'b0;
      local_data <= 32'd0;
      collected <= 32'd0;
    end else if (bus_valid) begin
      waiting <= 1'b1;
      need_west <= (all_control | all_status) | (lane_register & ~lane[1]);
      need_east <= (all_control | all_status) | (lane_register & lane[1]);
      local_data <= control_read ? {20'd0, step_shift, 1'b0, length_code, engine_enable} : 32'd0;
    end else begin
      west_seen <= west_have;
      east_seen <= east_have;
      collected <= access_rdata;
    end
  end

endmodule
