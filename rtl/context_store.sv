module context_store #(
  parameter int EVENTS_IN_FLIGHT = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   step_count,

  output logic [EVENTS_IN_FLIGHT-1:0] context_free,
  input  logic         load_tag_valid,
  input  logic         load_count_valid,
  input  logic [2:0]   load_context,
  input  logic [15:0]  load_word,
  input  logic         load_done,
  input  logic [19:0]  load_sn,
  input  logic         load_count_sat,

  input  logic         seed_valid,
  input  logic [2:0]   seed_context_out,
  input  logic [15:0]  seed_x,
  input  logic [15:0]  seed_y,
  input  logic         seed_edge,

  input  logic [2:0]   slot_context,
  input  logic         slot_start,
  output logic         slot_ready,
  output logic [11:0]  slot_x,
  output logic [11:0]  slot_y,
  output logic [15:0]  slot_count,
  input  logic         step_begin,
  input  logic         channel_issue,
  input  logic         channel_last,

  input  logic         sums_valid,
  input  logic [2:0]   sums_context,
  output logic [15:0]  ctx_x,
  output logic [15:0]  ctx_y,
  output logic         ctx_last_step,
  output logic         ctx_zero,
  output logic [19:0]  ctx_count_sum,

  input  logic         update_valid,
  input  logic [2:0]   update_context,
  input  logic [15:0]  update_x,
  input  logic [15:0]  update_y,
  input  logic         update_singular,
  input  logic         update_step_clamp,
  input  logic         update_edge,
  input  logic         update_last,
  input  logic [15:0]  energy,
  input  logic         energy_sat,

  output logic         record_valid,
  output logic [63:0]  record
);

  localparam int FLAG_ZERO = 0;
  localparam int FLAG_EDGE = 3;

  logic [2:0]  last_step;

  logic        busy [EVENTS_IN_FLIGHT];
  logic        placed [EVENTS_IN_FLIGHT];
  logic        waiting [EVENTS_IN_FLIGHT];
  logic [2:0]  step_index [EVENTS_IN_FLIGHT];
  logic [15:0] tag [EVENTS_IN_FLIGHT];
  logic [15:0] position_x [EVENTS_IN_FLIGHT];
  logic [15:0] position_y [EVENTS_IN_FLIGHT];
  logic [19:0] count_sum [EVENTS_IN_FLIGHT];
  logic [4:0]  flags [EVENTS_IN_FLIGHT];
  logic [15:0] head_count [EVENTS_IN_FLIGHT];

  logic [2:0]  start_pointer;
  logic        slot_busy;
  logic        slot_placed;
  logic        slot_waiting;
  logic [2:0]  slot_step;
  logic        finishing;

  logic        finish_valid;
  logic [2:0]  finish_context;
  logic [15:0] finish_tag;
  logic [15:0] finish_x;
  logic [15:0] finish_y;
  logic [19:0] finish_count_sum;
  logic [4:0]  finish_flags;

  logic [15:0] record_tag;
  logic [4:0]  record_flags;
  logic [4:0]  update_flags;

  // step count, taken only while the engine is held in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_step <= (step_count == 3'd0) ? 3'd0 : step_count - 3'd1;
    end
  end

  // slot view
  always_comb begin
    slot_x = 12'd0;
    slot_y = 12'd0;
    slot_count = 16'd0;
    slot_busy = 1'b0;
    slot_placed = 1'b0;
    slot_waiting = 1'b0;
    slot_step = 3'd0;
    for (int c = 0; c < EVENTS_IN_FLIGHT; c++) begin
      if (slot_context == 3'(c)) begin
        slot_x = position_x[c][15:4];
        slot_y = position_y[c][15:4];
        slot_count = head_count[c];
        slot_busy = busy[c];
        slot_placed = placed[c];
        slot_waiting = waiting[c];
        slot_step = step_index[c];
      end
    end
  end

  assign slot_ready = slot_busy & slot_placed & ~slot_waiting & ((slot_step != 3'd0) | (start_pointer == slot_context));
  assign finishing = channel_last & (slot_step == last_step);

  // a first step waits for the event loaded before it, so records leave in arrival order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pointer <= 3'd0;
    end else if (step_begin & (slot_step == 3'd0)) begin
      if (start_pointer == 3'(EVENTS_IN_FLIGHT - 1)) begin
        start_pointer <= 3'd0;
      end else begin
        start_pointer <= start_pointer + 3'd1;
      end
    end
  end

  assign update_flags = {1'b0, update_edge, update_step_clamp, update_singular, 1'b0};

  for (genvar c = 0; c < EVENTS_IN_FLIGHT; c++) begin : g_context
    logic load_here;
    logic seed_here;
    logic update_here;
    logic slot_here;
    logic count_clk;
    logic [15:0][15:0] counts;

    assign load_here = load_context == 3'(c);
    assign seed_here = seed_valid & (seed_context_out == 3'(c));
    assign update_here = update_valid & ~update_last & (update_context == 3'(c));
    assign slot_here = slot_context == 3'(c);
    assign context_free[c] = ~busy[c];

    // state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[c] <= 1'b0;
        placed[c] <= 1'b0;
        waiting[c] <= 1'b0;
        step_index[c] <= 3'd0;
      end else if (slot_here & finishing) begin
        busy[c] <= 1'b0;
        placed[c] <= 1'b0;
        waiting[c] <= 1'b0;
        step_index[c] <= 3'd0;
      end else begin
        if (load_here & load_tag_valid) begin
          busy[c] <= 1'b1;
        end
        if (seed_here) begin
          placed[c] <= 1'b1;
        end
        if (slot_here & step_begin) begin
          waiting[c] <= 1'b1;
        end
        if (update_here) begin
          waiting[c] <= 1'b0;
          step_index[c] <= step_index[c] + 3'd1;
        end
      end
    end

    // event data
    always_ff @(posedge clk) begin
      if (load_here & load_tag_valid) begin
        tag[c] <= load_word;
      end
      if (load_here & load_done) begin
        count_sum[c] <= load_sn;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flags[c] <= 5'd0;
      end else if (load_here & load_done) begin
        flags[c] <= {load_count_sat, 3'b000, load_sn == 20'd0};
      end else if (seed_here) begin
        flags[c][FLAG_EDGE] <= seed_edge;
      end else if (update_here & ~flags[c][FLAG_ZERO]) begin
        flags[c] <= flags[c] | update_flags;
      end
    end

    // updates of a zero-count event are discarded, so it stays at its seed
    always_ff @(posedge clk) begin
      if (seed_here) begin
        position_x[c] <= seed_x;
        position_y[c] <= seed_y;
      end else if (update_here & ~flags[c][FLAG_ZERO]) begin
        position_x[c] <= update_x;
        position_y[c] <= update_y;
      end
    end

    // counts shift in from the loader and rotate once per step, so channel k sits at position 0 when issued
    clock_gate u_count_gate (
      .clk        (clk),
      .enable     ((load_here & load_count_valid) | (slot_here & channel_issue)),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk) begin
      for (int k = 0; k < 15; k++) begin
        counts[k] <= counts[k + 1];
      end
      counts[15] <= load_here & load_count_valid ? load_word : counts[0];
    end

    assign head_count[c] = counts[0];
  end

  // finishing register, freed once the last sums have gone to the solver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
    end else if (finishing) begin
      finish_valid <= 1'b1;
    end else if (sums_valid & (sums_context == finish_context)) begin
      finish_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < EVENTS_IN_FLIGHT; c++) begin
      if (finishing & (slot_context == 3'(c))) begin
        finish_context <= slot_context;
        finish_tag <= tag[c];
        finish_x <= position_x[c];
        finish_y <= position_y[c];
        finish_count_sum <= count_sum[c];
        finish_flags <= flags[c];
      end
    end
  end

  // solver view
  always_comb begin
    ctx_x = finish_x;
    ctx_y = finish_y;
    ctx_last_step = 1'b1;
    ctx_zero = finish_flags[FLAG_ZERO];
    ctx_count_sum = finish_count_sum;
    if (~finish_valid | (sums_context != finish_context)) begin
      for (int c = 0; c < EVENTS_IN_FLIGHT; c++) begin
        if (sums_context == 3'(c)) begin
          ctx_x = position_x[c];
          ctx_y = position_y[c];
          ctx_last_step = step_index[c] == last_step;
          ctx_zero = flags[c][FLAG_ZERO];
          ctx_count_sum = count_sum[c];
        end
      end
    end
  end

  // record
  always_ff @(posedge clk) begin
    if (sums_valid & finish_valid & (sums_context == finish_context)) begin
      record_tag <= finish_tag;
      record_flags <= finish_flags;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= update_valid & update_last;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid & update_last) begin
      record[63:52] <= update_x[15:4];
      record[51:40] <= update_y[15:4];
      record[39:24] <= energy;
      record[23:8] <= record_tag;
      record[7:6] <= 2'b00;
      record[5] <= energy_sat;
      record[4:0] <= record_flags[FLAG_ZERO] ? record_flags : (record_flags | update_flags);
    end
  end

  // an update that misses the next slot of its context breaks the 128-cycle rate and the record order
  update_on_time: assert property (@(posedge clk) !(slot_start & slot_busy & slot_waiting));

endmodule
