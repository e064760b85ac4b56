module event_fifo (
  input  logic        evt_in_clk,
  input  logic        evt_in_rst_n,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [5:0]  publish_pointer,
  output logic [5:0]  read_pointer_synced,
  input  logic        clk,
  input  logic        rst_n,
  output logic        fifo_rd_valid,
  output logic [15:0] fifo_rd_data,
  input  logic        fifo_rd_ready
);

  // storage
  logic [15:0] storage [32];

  always_ff @(posedge evt_in_clk) begin
    if (write_enable) begin
      storage[write_address] <= write_data;
    end
  end

  // write pointer in gray
  logic [5:0] write_gray;

  always_ff @(posedge evt_in_clk or negedge evt_in_rst_n) begin
    if (!evt_in_rst_n) begin
      write_gray <= 6'd0;
    end else begin
      write_gray <= publish_pointer ^ (publish_pointer >> 1);
    end
  end

  // write pointer into clk
  logic [5:0] write_gray_synced;
  logic [5:0] write_pointer_synced;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_sync
    sync_2ff u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_synced[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_binary
    assign write_pointer_synced[bit_index] = ^write_gray_synced[5:bit_index];
  end

  // read side
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [5:0] read_gray;

  assign fifo_rd_valid = read_pointer != write_pointer_synced;
  assign fifo_rd_data = storage[read_pointer[4:0]];
  assign read_pointer_next = read_pointer + {5'd0, fifo_rd_valid && fifo_rd_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      read_gray <= 6'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // The write pointer jumps a whole frame at a time, so several of its Gray bits can change in one evt_in_clk
  // cycle, and for one clk cycle the synchronized pointer may decode to a value never published. That is safe only
  // because fifo_rd_valid compares the pointers for inequality, a pop takes one word a cycle, and every word below
  // the published pointer is written before it is published; this assertion checks the result: no pop ever takes
  // a word at or beyond the published write pointer.
  logic [5:0] write_pointer_published;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_published
    assign write_pointer_published[bit_index] = ^write_gray[5:bit_index];
  end

  read_below_published: assert property (@(posedge clk)
    !(fifo_rd_valid && fifo_rd_ready) || ((write_pointer_published - read_pointer) inside {[6'd1:6'd32]}));

  // read pointer back into evt_in_clk
  logic [5:0] read_gray_synced;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_sync
    sync_2ff u_sync (
      .clk  (evt_in_clk),
      .rst_n(evt_in_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_synced[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_binary
    assign read_pointer_synced[bit_index] = ^read_gray_synced[5:bit_index];
  end

endmodule
