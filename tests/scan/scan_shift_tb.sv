`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_CYCLES = 200;
  localparam realtime PERIOD = 40.0;
  localparam realtime DRIVE_DELAY = 5.0;
  localparam realtime STROBE_DELAY = 35.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic evt_in_clk = 1'b0;
  logic [7:0] evt_in_data = 8'h00;
  logic evt_in_frame = 1'b0;
  wire evt_in_busy;
  wire evt_out_clk;
  wire [7:0] evt_out_data;
  wire evt_out_frame;
  logic ring_clk = 1'b0;
  logic ring_in = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  wire alert;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  mangabey dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt_in_clk(evt_in_clk),
    .evt_in_data(evt_in_data),
    .evt_in_frame(evt_in_frame),
    .evt_in_busy(evt_in_busy),
    .evt_out_clk(evt_out_clk),
    .evt_out_data(evt_out_data),
    .evt_out_frame(evt_out_frame),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .alert(alert),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  always begin
    #(PERIOD / 2.0) clk = 1'b1;
    #(PERIOD / 2.0) clk = 1'b0;
  end

  int length [CHAINS];
  int divider_chain;
  int longest;
  int shortest;
  logic [CHAINS-1:0] sent [MAX_LENGTH + EXTRA_CYCLES];
  logic [CHAINS-1:0] seen [MAX_LENGTH + EXTRA_CYCLES];
  logic divider_seen [MAX_LENGTH + EXTRA_CYCLES];
  logic [CHAINS-1:0] loaded [MAX_LENGTH + 1];
  logic [CHAINS-1:0] memory_read [MAX_LENGTH];
  string mask_file;
  int mask_stream;
  string names_file;
  int names_stream;
  string capture_file;
  int capture_stream;
  int name_errors;
  logic [31:0] lfsr = 32'hACE1_2468;
  int errors [CHAINS];
  int divider_errors;
  int capture_unknown;
  int memory_unknown;
  int capture_changed;
  int unloaded;
  int failures;

  function automatic logic [CHAINS-1:0] next_pattern();
    for (int step = 0; step < CHAINS; step++)
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[CHAINS-1:0];
  endfunction

  // one shift cycle: drive after the rising edge, as a tester within the input budget, and strobe before the next
  task automatic shift_cycle(input logic [CHAINS-1:0] data, input logic enable, output logic [CHAINS-1:0] out,
                            output logic divider);
    @(posedge clk);
    #(DRIVE_DELAY);
    evt_in_data[CHAINS-1:0] = data;
    scan_en = enable;
    #(STROBE_DELAY - DRIVE_DELAY);
    out = evt_out_data[CHAINS-1:0];
    divider = evt_out_clk;
  endtask

  initial begin
    logic [CHAINS-1:0] unused_out;
    logic unused_divider;
    logic unloaded_bit;
    logic held_bit;
    int cycles;
    int value;
    int name_chain;
    int name_cycle;
    string flop;
    string note;

    longest = 0;
    shortest = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL scan shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
    end
    if (!$value$plusargs("divider_chain=%d", divider_chain) || divider_chain < 0 || divider_chain >= CHAINS) begin
      $display("FAIL scan shift: no chain holds the divider");
      $finish;
    end
    for (int cycle = 0; cycle < MAX_LENGTH; cycle++)
      memory_read[cycle] = '0;
    mask_stream = 0;
    if ($value$plusargs("capture_mask=%s", mask_file))
      mask_stream = $fopen(mask_file, "r");
    if (mask_stream == 0) begin
      $display("FAIL scan shift: no list of the flops that take SRAM read data");
      $finish;
    end
    $fclose(mask_stream);
    $readmemh(mask_file, memory_read, 0, longest - 1);

    // capture result per flop
    names_stream = 0;
    if ($value$plusargs("unload_names=%s", names_file))
      names_stream = $fopen(names_file, "r");
    if (names_stream == 0) begin
      $display("FAIL scan shift: no list of flop names in unload order");
      $finish;
    end
    capture_stream = 0;
    if ($value$plusargs("capture_file=%s", capture_file))
      capture_stream = $fopen(capture_file, "w");
    if (capture_stream == 0) begin
      $display("FAIL scan shift: no capture file to write");
      $finish;
    end

    // shift
    cycles = longest + EXTRA_CYCLES;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = next_pattern();
      shift_cycle(sent[cycle], 1'b1, seen[cycle], divider_seen[cycle]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - length[chain]][chain]) begin
          if (errors[chain] < 5)
            $display("chain %0d: cycle %0d gave %b, expected %b", chain, cycle, seen[cycle][chain],
                     sent[cycle - length[chain]][chain]);
          errors[chain]++;
        end
      end
      $display("chain %0d: %0d bits out after %0d shifts, %0d wrong", chain, cycles - length[chain], length[chain],
               errors[chain]);
    end

    // The divider takes the scan input on the falling edge, so evt_out_clk shows the bit driven in the same cycle.
    divider_errors = 0;
    for (int cycle = 1; cycle < cycles; cycle++)
      if (divider_seen[cycle] !== sent[cycle][divider_chain])
        divider_errors++;
    $display("divider on chain %0d: %0d of %0d bits wrong at evt_out_clk", divider_chain, divider_errors, cycles - 1);

    // load, then one capture edge with scan_en low, then unload
    for (int cycle = 0; cycle < longest; cycle++) begin
      loaded[cycle] = next_pattern();
      shift_cycle(loaded[cycle], 1'b1, unused_out, unused_divider);
    end
    loaded[longest] = next_pattern();
    shift_cycle(loaded[longest], 1'b0, unused_out, unused_divider);

    // The first unload strobe falls in the cycle of the capture edge, so it sees the last flop of each chain. A bit
    // counts as changed when it differs from what a shift edge in place of the capture edge would have given.
    capture_unknown = 0;
    memory_unknown = 0;
    capture_changed = 0;
    unloaded = 0;
    name_errors = 0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift_cycle('0, 1'b1, seen[cycle], divider_seen[cycle]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain])
          continue;
        unloaded++;

        // Icarus 13 returns 1 from $isunknown of a bit select of an array word even when the bit is known,
        // so the bit is copied first.
        unloaded_bit = seen[cycle][chain];
        held_bit = loaded[longest + cycle - length[chain]][chain];

        if ($fscanf(names_stream, "%d %d %s", name_chain, name_cycle, flop) != 3 || name_chain != chain ||
            name_cycle != cycle) begin
          if (name_errors == 0)
            $display("capture: the flop names do not follow the unload at chain %0d cycle %0d", chain, cycle);
          name_errors++;
          flop = "?";
        end
        note = "";
        if (memory_read[cycle][chain] === 1'b1)
          note = " masked";
        $fdisplay(capture_stream, "%s %0d %0d %b %b%s", flop, chain, length[chain] - 1 - cycle, held_bit, unloaded_bit,
                  note);
        if ($isunknown(unloaded_bit) && memory_read[cycle][chain] === 1'b1) begin
          memory_unknown++;
        end else if ($isunknown(unloaded_bit)) begin
          if (capture_unknown < 5)
            $display("capture: chain %0d bit %0d is unknown", chain, length[chain] - 1 - cycle);
          capture_unknown++;
        end else if (unloaded_bit !== loaded[longest + 1 + cycle - length[chain]][chain]) begin
          capture_changed++;
        end
      end
    end
    $fdisplay(capture_stream, "end %0d", unloaded);
    $fclose(capture_stream);
    $fclose(names_stream);
    $display("capture: %0d bits unloaded, %0d changed by the capture edge, %0d unknown", unloaded, capture_changed,
             capture_unknown);
    $display("capture: %0d flops written to %s", unloaded - name_errors, capture_file);
    $display("capture: %0d unknown bits from SRAM read data are not counted, because the macros hold words never written",
             memory_unknown);
    if (capture_changed == 0)
      $display("capture: no bit changed, so the capture edge did not take functional data");

    failures = divider_errors + capture_unknown + (capture_changed == 0) + name_errors;
    for (int chain = 0; chain < CHAINS; chain++)
      failures += errors[chain];
    if (failures == 0)
      $display("PASS scan shift: %0d chains of %0d to %0d shifts, every bit through, no unknown after capture outside %0d SRAM read bits",
               CHAINS, shortest, longest, memory_unknown);
    else
      $display("FAIL scan shift: %0d shift errors, %0d divider errors, %0d unknown after capture, %0d changed by capture",
               failures - divider_errors - capture_unknown - (capture_changed == 0) - name_errors, divider_errors,
               capture_unknown, capture_changed);
    $finish;
  end

endmodule
