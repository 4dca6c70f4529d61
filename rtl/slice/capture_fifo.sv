// Eight-word asynchronous FIFO from clk_adc into clk_dsp with Gray pointers.
module capture_fifo (
  input  logic        clk_adc,
  input  logic        write_reset_n,    // clk_adc side, asynchronous
  input  logic [27:0] write_data,
  input  logic        clk_dsp,
  input  logic        clear_n,          // clk_dsp side, synchronous
  output logic        read_valid,
  output logic [27:0] read_data,
  output logic        error             // full seen on the write side, in clk_dsp
);

  // WRITE SIDE

  logic [27:0] memory [8];
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_binary_next;
  logic [3:0]  read_gray_synchronized;
  logic        reader_running;
  logic        write_allowed;
  logic        full;
  logic        write_error;
  logic [3:0]  read_gray;

  synchronizer #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_read_pointer_sync (
    .clk     (clk_adc),
    .reset_n (write_reset_n),
    .d       (read_gray),
    .q       (read_gray_synchronized)
  );

  // No pair is written until the clk_dsp side is seen out of reset.
  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_running_sync (
    .clk     (clk_adc),
    .reset_n (write_reset_n),
    .d       (reader_running),
    .q       (write_allowed)
  );

  assign write_binary_next = write_binary + 4'd1;
  assign full = (write_gray == {~read_gray_synchronized[3:2], read_gray_synchronized[1:0]});

  always_ff @(posedge clk_adc or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      write_error <= 1'b0;
    end else if (write_allowed) begin
      if (full) begin
        write_error <= 1'b1;
      end else begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_adc or negedge write_reset_n) begin
    if (!write_reset_n) begin
      for (int i = 0; i < 8; i++) begin
        memory[i] <= 28'd0;
      end
    end else if (write_allowed && !full) begin
      memory[write_binary[2:0]] <= write_data;
    end
  end

  // READ SIDE

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_synchronized;
  logic       empty;

  synchronizer #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_write_pointer_sync (
    .clk     (clk_dsp),
    .reset_n (1'b1),
    .d       (write_gray),
    .q       (write_gray_synchronized)
  );

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_error_sync (
    .clk     (clk_dsp),
    .reset_n (1'b1),
    .d       (write_error),
    .q       (error)
  );

  assign read_binary_next = read_binary + 4'd1;
  assign empty = (write_gray_synchronized == read_gray);

  always_ff @(posedge clk_dsp) begin
    if (!clear_n) begin
      reader_running <= 1'b0;
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_valid <= 1'b0;
      read_data <= 28'd0;
    end else begin
      reader_running <= 1'b1;
      read_valid <= !empty;
      if (!empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        read_data <= memory[read_binary[2:0]];
      end
    end
  end

endmodule
