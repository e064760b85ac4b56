`timescale 1ns/1ps

module ring_ctrl_tb;

  logic        ring_clk = 1'b0;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        alert;
  logic        engine_reset;
  logic [2:0]  step_count;
  logic        table_req_toggle;
  logic        table_write;
  logic [11:0] table_addr;
  logic [63:0] table_wdata;
  logic        table_ack_toggle;
  logic [63:0] table_rdata;
  logic        evt_length_error = 1'b0;
  logic        evt_overrun = 1'b0;
  logic        sensor_start;
  logic [1:0]  sensor_sel;
  logic [9:0]  sensor_code;
  logic        sensor_done;

  always #50.0 ring_clk = !ring_clk;
  always #4.255 clk = !clk;

  ring_ctrl u_ring (
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ring_in         (ring_in),
    .ring_update     (ring_update),
    .ring_out        (ring_out),
    .alert           (alert),
    .engine_reset    (engine_reset),
    .step_count      (step_count),
    .table_req_toggle(table_req_toggle),
    .table_write     (table_write),
    .table_addr      (table_addr),
    .table_wdata     (table_wdata),
    .table_ack_toggle(table_ack_toggle),
    .table_rdata     (table_rdata),
    .evt_length_error(evt_length_error),
    .evt_overrun     (evt_overrun),
    .sensor_start    (sensor_start),
    .sensor_sel      (sensor_sel),
    .sensor_code     (sensor_code),
    .sensor_done     (sensor_done)
  );

  temp_sensor u_sensor (
    .clk  (ring_clk),
    .start(sensor_start),
    .sel  (sensor_sel),
    .code (sensor_code),
    .done (sensor_done)
  );

  // core side of the table port, in reset with the engine
  logic [63:0] table_memory [4096];
  logic        core_rst_n;
  logic        request_meta;
  logic        request_synced;
  logic        request_seen;
  logic        hold_answer = 1'b0;
  int          table_accesses = 0;

  assign core_rst_n = rst_n && !engine_reset;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_meta <= 1'b0;
      request_synced <= 1'b0;
      request_seen <= 1'b0;
      table_ack_toggle <= 1'b0;
      table_rdata <= 64'd0;
    end else begin
      request_meta <= table_req_toggle;
      request_synced <= request_meta;
      if ((request_synced != request_seen) && !hold_answer) begin
        request_seen <= request_synced;
        if (table_write) begin
          table_memory[table_addr] <= table_wdata;
        end else begin
          table_rdata <= table_memory[table_addr];
        end
        table_ack_toggle <= request_synced;
        table_accesses++;
      end
    end
  end

  int errors = 0;
  int broken = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // one command: 80 shifts and an update; returns the response shifted out meanwhile
  logic [79:0] response;

  task automatic command(input logic [3:0] operation, input logic [11:0] address, input logic [63:0] data,
                         input int updates = 1);
    logic [79:0] word;
    word = {operation, address, data};
    for (int i = 0; i < 80; i++) begin
      #10;
      ring_in = word[i];
      response[i] = ring_out;
      @(posedge ring_clk);
    end
    #10;
    ring_update = 1'b1;
    repeat (updates) @(posedge ring_clk);
    #10;
    ring_update = 1'b0;
  endtask

  // shifts out the response of the last update without executing anything
  task automatic collect();
    for (int i = 0; i < 80; i++) begin
      #10;
      ring_in = 1'b0;
      response[i] = ring_out;
      @(posedge ring_clk);
    end
  endtask

  // the response that reports the command before
  task automatic result();
    command(4'd0, 12'd0, 64'd0);
    collect();
  endtask

  task automatic read_register(input logic [3:0] address, output logic [15:0] value);
    command(4'd2, {8'd0, address}, 64'd0);
    result();
    value = response[15:0];
    if (response[75:64] != {8'd0, address}) fail($sformatf("response address %h for register %0d", response[75:64], address));
    if (response[63:16] != 48'd0) fail($sformatf("register %0d not zero extended", address));
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [15:0] want);
    logic [15:0] value;
    read_register(address, value);
    if (value !== want) fail($sformatf("register %0d reads %h, expected %h", address, value, want));
  endtask

  task automatic write_register(input logic [3:0] address, input logic [15:0] value);
    command(4'd1, {8'd0, address}, {48'hffff_ffff_ffff, value});
  endtask

  // rst_n low for its minimum length with every clock running, released 10 ns after a ring_clk edge
  task automatic pad_reset();
    @(posedge ring_clk);
    #10;
    rst_n = 1'b0;
    #300;
    rst_n = 1'b1;
  endtask

  // an update one edge after the one that sets ENGINE_RESET must not see the old command toggle
  task automatic engine_reset_after_table_read();
    pad_reset();
    repeat (3) @(posedge ring_clk);
    table_memory[12'h2c7] = 64'h0bad_cafe_1234_5678;
    command(4'd4, 12'h2c7, 64'd0);
    result();
    if (response[79] || response[78]) fail("table read after rst_n pending or refused");
    if (response[63:0] != 64'h0bad_cafe_1234_5678) fail($sformatf("table read after rst_n returned %h", response[63:0]));
    if (table_req_toggle !== 1'b1) fail("command toggle not odd after one table command");

    // the second update executes the response loaded by the first, a NOP
    command(4'd1, 12'h000, 64'd1, 2);
    collect();
    if (response[79]) fail($sformatf("PENDING reads %b one edge after ENGINE_RESET is set, expected 0", response[79]));
    if (response[78]) fail("ERROR with nothing pending when ENGINE_RESET is set");

    write_register(4'd0, 16'd0);
    command(4'd4, 12'h2c7, 64'd0);
    result();
    if (response[79] || response[78]) fail("table read after the engine reset pending or refused");
    if (response[63:0] != 64'h0bad_cafe_1234_5678) fail($sformatf("table read after the engine reset returned %h", response[63:0]));
  endtask

  // the sensor model has no reset and keeps done high from its last conversion through rst_n
  task automatic sensor_done_held_through_reset();
    logic [15:0] sensor_data;
    pad_reset();
    write_register(4'd2, 16'h0005);
    expect_register(4'd3, 16'h82c8);

    pad_reset();
    repeat (3) @(posedge ring_clk);
    read_register(4'd3, sensor_data);
    if (sensor_data !== 16'h0000) fail($sformatf("SENSOR_DATA reads %h after rst_n, expected 0000", sensor_data));
    if (alert) fail("alert after rst_n");
    write_register(4'd4, 16'd300);
    repeat (2) @(posedge ring_clk);
    if (alert) fail($sformatf("alert high at threshold 300 with SENSOR_DATA %h from before rst_n", {u_ring.done, 5'd0, u_ring.code}));

    // conversions after the reset
    write_register(4'd2, 16'h0003);
    expect_register(4'd3, 16'h8200);
    repeat (2) @(posedge ring_clk);
    if (!alert) fail("no alert at code 512 and threshold 300");

    // a conversion running through rst_n ends after the release
    write_register(4'd2, 16'h0005);
    pad_reset();
    expect_register(4'd3, 16'h82c8);
  endtask

  logic [15:0] value;
  logic [63:0] node;
  int          start_cycles;

  always @(posedge ring_clk) begin
    if (sensor_start) start_cycles++;
  end

  initial begin
    if ($test$plusargs("break")) broken = 1;
    for (int i = 0; i < 4096; i++) begin
      table_memory[i] = 64'd0;
    end

    #230;
    rst_n = 1'b1;

    // reset values
    expect_register(4'd0, 16'd0);
    expect_register(4'd1, 16'd4);
    expect_register(4'd2, 16'd0);
    expect_register(4'd3, 16'd0);
    expect_register(4'd4, 16'd1023);
    expect_register(4'd5, 16'd0);
    expect_register(4'd6, 16'd0);
    expect_register(4'd9, 16'd0);
    if (step_count != 3'd4) fail("step count not 4 after reset");
    if (alert) fail("alert after reset");

    // writes and read back, with only the implemented bits kept
    write_register(4'd1, 16'hfff3);
    expect_register(4'd1, 16'd3);
    if (step_count != 3'd3) fail("step count output");
    write_register(4'd4, 16'hfc05);
    expect_register(4'd4, 16'h0005);
    write_register(4'd6, 16'hfff5);
    expect_register(4'd6, 16'h0005);
    write_register(4'd6, 16'd0);
    write_register(4'd2, 16'hfff4);
    expect_register(4'd2, 16'h0004);
    if (sensor_sel != 2'd2) fail("sel output");
    write_register(4'd3, 16'hffff);
    write_register(4'd5, 16'hffff);
    write_register(4'd7, 16'hffff);
    write_register(4'd15, 16'hffff);
    expect_register(4'd3, 16'd0);
    expect_register(4'd5, 16'd0);
    expect_register(4'd7, 16'd0);
    expect_register(4'd15, 16'd0);
    write_register(4'd1, 16'd4);
    write_register(4'd4, 16'd1023);

    // the response reports the commands before the one just executed
    command(4'd2, 12'h001, 64'd0);
    command(4'd1, 12'h001, 64'd6);
    collect();
    if (response[15:0] != 16'd4) fail("read value taken after a later write");
    command(4'd0, 12'd0, 64'd0);
    collect();
    if (response[15:0] != 16'd4) fail("NOP changed the response");
    write_register(4'd1, 16'd4);

    // table write and read
    command(4'd3, 12'h5a3, 64'h0123_4567_89ab_cdef);
    result();
    if (response[79] || response[78]) fail("table write pending or refused");
    if (response[75:64] != 12'h5a3) fail("table write address in response");
    if (table_memory[12'h5a3] != 64'h0123_4567_89ab_cdef) fail("table write not carried out");
    table_memory[12'h0ff] = 64'hfeed_f00d_dead_beef;
    command(4'd4, 12'h0ff, 64'd0);
    result();
    if (response[79] || response[78]) fail("table read pending or refused");
    if (response[63:0] != 64'hfeed_f00d_dead_beef) fail($sformatf("table read returned %h", response[63:0]));
    if (table_accesses != 2) fail("table accesses");

    // a second command while one is pending is refused
    hold_answer = 1'b1;
    command(4'd3, 12'h001, 64'd11);
    command(4'd3, 12'h002, 64'd22);
    collect();
    if (!response[79]) fail("first table command not pending");
    if (response[78]) fail("first table command refused");
    if (response[75:64] != 12'h001) fail("pending command address");
    command(4'd0, 12'd0, 64'd0);
    collect();
    if (!response[78]) fail("second table command not refused");
    if (response[75:64] != 12'h002) fail("refused command address");
    expect_register(4'd5, 16'h0004);
    hold_answer = 1'b0;
    result();
    if (response[79]) fail("pending after the answer");
    if (table_memory[1] != 64'd11) fail("pending write lost");
    if (table_memory[2] == 64'd22) fail("refused write carried out");
    expect_register(4'd5, 16'h0004);

    // table error raises alert only through its mask
    if (alert) fail("alert with mask clear");
    write_register(4'd6, 16'h0004);
    repeat (2) @(posedge ring_clk);
    if (!alert) fail("alert for table error");
    write_register(4'd6, 16'h0000);

    // engine reset refuses table commands, clears the toggles and table error
    write_register(4'd0, 16'd1);
    if (!engine_reset) fail("engine reset output");
    expect_register(4'd0, 16'd1);
    expect_register(4'd5, 16'd0);
    command(4'd3, 12'h003, 64'd33);
    result();
    if (!response[78]) fail("table command accepted in engine reset");
    if (table_memory[3] == 64'd33) fail("table write carried out in engine reset");
    expect_register(4'd5, 16'h0004);
    write_register(4'd0, 16'd0);
    expect_register(4'd5, 16'h0004);
    write_register(4'd0, 16'd1);
    write_register(4'd0, 16'd0);
    expect_register(4'd5, 16'h0000);
    command(4'd3, 12'h003, 64'd33);
    result();
    if (response[78] || response[79]) fail("table command after engine reset");
    if (table_memory[3] != 64'd33) fail("table write after engine reset");

    // engine reset with a command pending reports an error and restarts both toggles
    hold_answer = 1'b1;
    command(4'd3, 12'h004, 64'd44);
    write_register(4'd0, 16'd1);
    repeat (3) @(posedge ring_clk);
    if (table_req_toggle || u_ring.answer_synced) fail("toggles not cleared in engine reset");
    hold_answer = 1'b0;
    result();
    if (!response[78]) fail("no error for a command pending at engine reset");
    if (response[79]) fail("pending in engine reset");
    write_register(4'd0, 16'd0);
    command(4'd3, 12'h005, 64'd55);
    result();
    if (response[78] || response[79]) fail("first table command after engine reset");
    if (table_memory[5] != 64'd55) fail("first table write after engine reset");

    // test mode keeps the answer synchronizer on the pad reset alone
    test_mode = 1'b1;
    write_register(4'd0, 16'd1);
    @(posedge ring_clk);
    #1;
    if (u_ring.answer_rst_n !== 1'b1) fail("answer synchronizer cleared in test mode");
    write_register(4'd0, 16'd0);
    test_mode = 1'b0;

    // sensor conversion
    start_cycles = 0;
    write_register(4'd2, 16'h0005);
    repeat (3) @(posedge ring_clk);
    if (start_cycles != 1) fail($sformatf("start high for %0d cycles", start_cycles));
    expect_register(4'd2, 16'h0004);
    expect_register(4'd3, 16'h82c8);
    write_register(4'd4, 16'd700);
    repeat (2) @(posedge ring_clk);
    if (!alert) fail("no alert at code 712 and threshold 700");
    write_register(4'd4, 16'd712);
    repeat (2) @(posedge ring_clk);
    if (!alert) fail("no alert at code 712 and threshold 712");
    write_register(4'd4, 16'd713);
    repeat (2) @(posedge ring_clk);
    if (alert) fail("alert at code 712 and threshold 713");

    // done clears at start and returns with the new code
    write_register(4'd4, 16'd0);
    fork
      write_register(4'd2, 16'h0007);
      begin
        @(posedge sensor_start);
        @(posedge ring_clk);
        @(posedge ring_clk);
        #1;
        if (u_ring.done) fail("done not cleared by start");
        if (alert) fail("alert while done is clear");
      end
    join
    expect_register(4'd3, broken ? 16'h83e9 : 16'h83e8);

    // status flags from the event input
    write_register(4'd4, 16'd1023);
    evt_length_error = 1'b1;
    repeat (3) @(posedge ring_clk);
    expect_register(4'd5, 16'h0001);
    if (alert) fail("alert from a masked length error");
    write_register(4'd6, 16'h0001);
    repeat (2) @(posedge ring_clk);
    if (!alert) fail("no alert from length error");
    write_register(4'd6, 16'h0002);
    repeat (2) @(posedge ring_clk);
    if (alert) fail("alert from overrun mask without overrun");
    evt_overrun = 1'b1;
    repeat (4) @(posedge ring_clk);
    if (!alert) fail("no alert from overrun");
    expect_register(4'd5, 16'h0003);
    evt_length_error = 1'b0;
    evt_overrun = 1'b0;
    repeat (4) @(posedge ring_clk);
    expect_register(4'd5, 16'h0000);

    // reserved operations do nothing
    command(4'd9, 12'h006, 64'd66);
    command(4'd15, 12'h001, 64'd1);
    result();
    if (table_memory[6] == 64'd66) fail("reserved operation wrote a node");
    expect_register(4'd1, 16'd4);

    engine_reset_after_table_read();
    sensor_done_held_through_reset();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
