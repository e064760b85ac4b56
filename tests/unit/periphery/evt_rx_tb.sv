`timescale 1ns/1ps

module evt_rx_tb;

  logic        evt_in_clk = 1'b0;
  logic        clk = 1'b0;
  logic        evt_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  evt_in_data = 8'd0;
  logic        evt_in_frame = 1'b0;
  logic        evt_in_busy;
  logic        fifo_rd_valid;
  logic [15:0] fifo_rd_data;
  logic        fifo_rd_ready = 1'b0;
  logic        evt_length_error;
  logic        evt_overrun;

  logic        write_enable;
  logic [4:0]  write_address;
  logic [15:0] write_data;
  logic [5:0]  publish_pointer;
  logic [5:0]  read_pointer_synced;

  always #5.0 evt_in_clk = !evt_in_clk;
  always #4.255 clk = !clk;

  evt_rx u_rx (
    .evt_in_clk      (evt_in_clk),
    .rst_n           (evt_rst_n),
    .evt_in_data     (evt_in_data),
    .evt_in_frame    (evt_in_frame),
    .evt_in_busy     (evt_in_busy),
    .read_pointer    (read_pointer_synced),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .publish_pointer (publish_pointer),
    .evt_length_error(evt_length_error),
    .evt_overrun     (evt_overrun)
  );

  event_fifo u_fifo (
    .evt_in_clk         (evt_in_clk),
    .evt_in_rst_n       (evt_rst_n),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .publish_pointer    (publish_pointer),
    .read_pointer_synced(read_pointer_synced),
    .clk                (clk),
    .rst_n              (rst_n),
    .fifo_rd_valid      (fifo_rd_valid),
    .fifo_rd_data       (fifo_rd_data),
    .fifo_rd_ready      (fifo_rd_ready)
  );

  int errors = 0;
  int broken = 0;
  string inject = "";
  logic [15:0] expected[$];
  int words_read = 0;
  int busy_cycles_max = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // reader in clk
  bit reader_on = 1'b1;
  int reader_pattern = 0;
  int pop_budget = 0;

  always @(posedge clk) begin
    if (fifo_rd_valid && fifo_rd_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", fifo_rd_data));
      end else begin
        logic [15:0] want;
        want = expected.pop_front();
        if (fifo_rd_data !== want) begin
          fail($sformatf("word %0d is %h, expected %h", words_read, fifo_rd_data, want));
        end
      end
      words_read++;
      if (!reader_on) pop_budget--;
    end
    #0.5;
    if (reader_on) begin
      fifo_rd_ready <= (reader_pattern == 0) || ($urandom_range(0, 2) == 0);
    end else begin
      fifo_rd_ready <= fifo_rd_valid && (pop_budget > 0);
    end
  end

  // busy must never be seen low without room for a whole frame
  int true_used;

  always @(posedge evt_in_clk) begin
    true_used = 32'(u_rx.publish_pointer - u_fifo.read_pointer) & 63;
    if (evt_rst_n && !evt_in_busy && (true_used > 15)) begin
      fail($sformatf("busy low with %0d words used", true_used));
    end
  end

  // sender
  int frame_number = 0;

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge evt_in_clk);
      #2;
      evt_in_frame = 1'b0;
      evt_in_data = 8'd0;
    end
  endtask

  task automatic wait_ready();
    @(posedge evt_in_clk);
    while (evt_in_busy) @(posedge evt_in_clk);
  endtask

  // drives bytes after an edge, with the first byte sampled on the next edge
  task automatic send(input int bytes, input bit good, input bit check_busy);
    logic [15:0] words[17];
    for (int i = 0; i < 17; i++) begin
      words[i] = 16'((frame_number << 8) | (i * 17 + 3));
    end
    frame_number++;
    for (int b = 0; b < bytes; b++) begin
      #2;
      evt_in_frame = 1'b1;
      evt_in_data = (b < 34) ? (b[0] ? words[b / 2][15:8] : words[b / 2][7:0]) : 8'hee;
      @(posedge evt_in_clk);
      if (check_busy && (b >= 3) && !evt_in_busy) begin
        fail($sformatf("busy low %0d cycles after the first byte", b));
      end
    end
    #2;
    evt_in_frame = 1'b0;
    evt_in_data = 8'd0;
    if (good) begin
      for (int i = 0; i < 17; i++) begin
        expected.push_back(words[i]);
      end
    end
  endtask

  task automatic drain();
    int timeout = 0;
    while ((expected.size() != 0) && (timeout < 2000)) begin
      @(posedge clk);
      timeout++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d words never arrived", expected.size()));
    end
  endtask

  task automatic reset_all();
    evt_rst_n = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge evt_in_clk);
    #1;
    evt_rst_n = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // busy timing of one frame, in evt_in_clk cycles
  int busy_rise;
  int busy_fall;

  task automatic measure_busy();
    int cycle;
    wait_ready();
    cycle = 0;
    busy_rise = -1;
    busy_fall = -1;
    fork
      send(34, 1'b1, 1'b1);
      begin
        while (busy_fall < 0) begin
          @(posedge evt_in_clk);
          cycle++;
          if ((busy_rise < 0) && evt_in_busy) busy_rise = cycle;
          if ((busy_rise >= 0) && (cycle > 34) && !evt_in_busy) busy_fall = cycle - 34;
          if (cycle > 200) busy_fall = 999;
        end
      end
    join
    $display("busy seen high %0d edges after the first byte, low %0d edges after the last byte", busy_rise - 1, busy_fall);
  endtask

  initial begin
    if ($test$plusargs("break")) broken = 1;
    void'($value$plusargs("inject=%s", inject));

    // the first frame on the first edge after busy falls
    evt_in_frame = 1'b1;
    evt_in_data = 8'h55;
    #23;
    evt_rst_n = 1'b1;
    #40;
    rst_n = 1'b1;
    @(posedge evt_in_clk);
    if (!evt_in_busy) fail("busy low while a frame runs after reset");
    idle(1);
    wait_ready();
    send(34, 1'b1, 1'b1);
    drain();
    if (evt_length_error || evt_overrun) fail("flag after a frame running at reset");

    // busy timing
    measure_busy();
    drain();
    if ((busy_rise - 1) > 3) fail("busy rose late");
    if (busy_fall != (broken ? 5 : busy_fall)) fail("deliberately wrong busy expectation");

    // good frames back to back, honouring busy
    for (int i = 0; i < 6; i++) begin
      wait_ready();
      send(34, 1'b1, 1'b1);
    end
    drain();

    // short frame
    wait_ready();
    send(32, 1'b0, 1'b0);
    idle(4);
    wait_ready();
    send(34, 1'b1, 1'b1);
    drain();
    if (!evt_length_error) fail("short frame not flagged");
    if (evt_overrun) fail("overrun after a short frame");

    // long and odd frames, with the flag cleared by a reset
    reset_all();
    if (evt_length_error) fail("length error kept through reset");
    wait_ready();
    send(36, 1'b0, 1'b0);
    idle(4);
    if (!evt_length_error) fail("long frame not flagged");
    wait_ready();
    send(35, 1'b0, 1'b0);
    idle(4);
    wait_ready();
    send(33, 1'b0, 1'b0);
    idle(4);
    wait_ready();
    send(1, 1'b0, 1'b0);
    idle(4);
    wait_ready();
    send(34, 1'b1, 1'b1);
    drain();

    // overrun: the reader stops and the sender ignores busy
    reset_all();
    reader_on = 1'b0;
    idle(4);
    send(34, 1'b1, 1'b1);
    idle(4);
    send(34, 1'b0, 1'b1);
    idle(4);
    if (!evt_overrun) fail("overrun not flagged");
    if (evt_length_error) fail("length error on an overrun");
    reader_on = 1'b1;
    drain();
    wait_ready();
    send(34, 1'b1, 1'b1);
    drain();

    // busy against room: 16 words used keeps it high, 15 lets it fall
    reset_all();
    reader_on = 1'b0;
    idle(4);
    send(34, 1'b1, 1'b1);
    idle(4);
    pop_budget = 1;
    repeat (20) @(posedge evt_in_clk);
    if (!evt_in_busy) fail("busy low with 16 words in the FIFO");
    idle(1);
    send(34, 1'b0, 1'b1);
    idle(1);
    if (!evt_overrun) fail("frame with 16 words free not dropped");
    pop_budget = 1;
    repeat (20) @(posedge evt_in_clk);
    if (evt_in_busy) fail("busy high with 17 words free");
    idle(1);
    send(34, 1'b1, 1'b1);
    idle(4);
    reader_on = 1'b1;
    drain();

    // one idle cycle between frames, the second dropped for room
    reset_all();
    reader_on = 1'b0;
    idle(4);
    send(34, 1'b1, 1'b1);
    idle(1);
    send(34, 1'b0, 1'b1);
    idle(1);
    send(34, 1'b0, 1'b1);
    idle(4);
    reader_on = 1'b1;
    drain();
    wait_ready();
    send(34, 1'b1, 1'b1);
    drain();

    // engine reset while a frame runs, released before its end
    reset_all();
    reader_on = 1'b1;
    reader_pattern = 1;
    wait_ready();
    fork
      send(34, 1'b0, 1'b0);
      begin
        repeat (10) @(posedge evt_in_clk);
        #1;
        evt_rst_n = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(posedge evt_in_clk);
        #1;
        evt_rst_n = 1'b1;
        rst_n = 1'b1;
      end
    join
    idle(4);
    if (evt_length_error || evt_overrun) fail("flag after a frame cut by reset");
    for (int i = 0; i < 5; i++) begin
      wait_ready();
      send(34, 1'b1, 1'b1);
    end
    drain();

    repeat (50) @(posedge clk);
    if (words_read == 0) fail("nothing read");

    // overread past the published pointer, stopped by read_below_published
    if (inject == "overread") begin
      logic [5:0] overread_pointer;
      reader_pattern = 0;
      wait_ready();
      send(34, 1'b1, 1'b1);
      @(posedge clk iff (fifo_rd_valid && fifo_rd_ready));
      #1;
      overread_pointer = u_fifo.read_pointer + 6'd20;
      force u_fifo.write_pointer_synced = overread_pointer;
      repeat (60) @(posedge clk);
      release u_fifo.write_pointer_synced;
      fail("no assertion under the overread");
    end

    $display("%0d words read", words_read);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
