module context_store_miter #(
  parameter int MUTATED = 0,
  parameter int UPDATE_LIMIT = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   step_count,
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
  input  logic         sums_valid,
  input  logic [2:0]   sums_context,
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
  input  logic [511:0] read_data,
  input  logic         table_req_toggle,
  input  logic         table_write,
  input  logic [11:0]  table_addr
);

  localparam int CONTEXTS = 3;
  localparam int STORE_WIDTH = CONTEXTS + 16 + 16 + 1 + 1 + 20 + 1 + 64;
  localparam int SCHEDULER_WIDTH = 3 + 1 + 1 + 1 + 1 + 8 + 1 + 36 + 1 + 1 + 3 + 16 + 8 + 8 + 1 + 1 + 1 + 1 + 64;

  // original store and scheduler
  logic [STORE_WIDTH-1:0]     original_store;
  logic [SCHEDULER_WIDTH-1:0] original_scheduler;
  logic                       original_ready;
  logic [11:0]                original_x;
  logic [11:0]                original_y;
  logic [15:0]                original_count;

  context_store u_original_store (
    .clk, .rst_n, .scan_en, .step_count,
    .load_tag_valid, .load_count_valid, .load_context, .load_word, .load_done, .load_sn, .load_count_sat,
    .seed_valid, .seed_context_out, .seed_x, .seed_y, .seed_edge,
    .sums_valid, .sums_context,
    .update_valid, .update_context, .update_x, .update_y, .update_singular, .update_step_clamp,
    .update_edge, .update_last, .energy, .energy_sat,
    .slot_context (original_scheduler[2:0]),
    .slot_start   (original_scheduler[3]),
    .step_begin   (original_scheduler[4]),
    .channel_issue(original_scheduler[5]),
    .channel_last (original_scheduler[6]),
    .slot_ready   (original_ready),
    .slot_x       (original_x),
    .slot_y       (original_y),
    .slot_count   (original_count),
    .context_free (original_store[2:0]),
    .ctx_x        (original_store[18:3]),
    .ctx_y        (original_store[34:19]),
    .ctx_last_step(original_store[35]),
    .ctx_zero     (original_store[36]),
    .ctx_count_sum(original_store[56:37]),
    .record_valid (original_store[57]),
    .record       (original_store[121:58])
  );

  step_scheduler u_original_scheduler (
    .clk, .rst_n, .read_data, .table_req_toggle, .table_write, .table_addr,
    .slot_ready      (original_ready),
    .slot_x          (original_x),
    .slot_y          (original_y),
    .slot_count      (original_count),
    .slot_context    (original_scheduler[2:0]),
    .slot_start      (original_scheduler[3]),
    .step_begin      (original_scheduler[4]),
    .channel_issue   (original_scheduler[5]),
    .channel_last    (original_scheduler[6]),
    .sram_enable     (original_scheduler[14:7]),
    .sram_write      (original_scheduler[15]),
    .bank_address    (original_scheduler[51:16]),
    .chan_valid      (original_scheduler[52]),
    .chan_last       (original_scheduler[53]),
    .chan_context    (original_scheduler[56:54]),
    .chan_count      (original_scheduler[72:57]),
    .chan_frac_x     (original_scheduler[80:73]),
    .chan_frac_y     (original_scheduler[88:81]),
    .chan_row_odd    (original_scheduler[89]),
    .chan_col_odd    (original_scheduler[90]),
    .chan_half       (original_scheduler[91]),
    .table_ack_toggle(original_scheduler[92]),
    .table_rdata     (original_scheduler[156:93])
  );

  // mutated store with its own scheduler
  logic [STORE_WIDTH-1:0]     mutant_store;
  logic [SCHEDULER_WIDTH-1:0] mutant_scheduler;
  logic                       mutant_ready;
  logic [11:0]                mutant_x;
  logic [11:0]                mutant_y;
  logic [15:0]                mutant_count;

  context_store_mutant #(
    .MUTATED(MUTATED)
  ) u_mutant_store (
    .clk, .rst_n, .scan_en, .step_count,
    .load_tag_valid, .load_count_valid, .load_context, .load_word, .load_done, .load_sn, .load_count_sat,
    .seed_valid, .seed_context_out, .seed_x, .seed_y, .seed_edge,
    .sums_valid, .sums_context,
    .update_valid, .update_context, .update_x, .update_y, .update_singular, .update_step_clamp,
    .update_edge, .update_last, .energy, .energy_sat,
    .slot_context (mutant_scheduler[2:0]),
    .slot_start   (mutant_scheduler[3]),
    .step_begin   (mutant_scheduler[4]),
    .channel_issue(mutant_scheduler[5]),
    .channel_last (mutant_scheduler[6]),
    .slot_ready   (mutant_ready),
    .slot_x       (mutant_x),
    .slot_y       (mutant_y),
    .slot_count   (mutant_count),
    .context_free (mutant_store[2:0]),
    .ctx_x        (mutant_store[18:3]),
    .ctx_y        (mutant_store[34:19]),
    .ctx_last_step(mutant_store[35]),
    .ctx_zero     (mutant_store[36]),
    .ctx_count_sum(mutant_store[56:37]),
    .record_valid (mutant_store[57]),
    .record       (mutant_store[121:58])
  );

  step_scheduler u_mutant_scheduler (
    .clk, .rst_n, .read_data, .table_req_toggle, .table_write, .table_addr,
    .slot_ready      (mutant_ready),
    .slot_x          (mutant_x),
    .slot_y          (mutant_y),
    .slot_count      (mutant_count),
    .slot_context    (mutant_scheduler[2:0]),
    .slot_start      (mutant_scheduler[3]),
    .step_begin      (mutant_scheduler[4]),
    .channel_issue   (mutant_scheduler[5]),
    .channel_last    (mutant_scheduler[6]),
    .sram_enable     (mutant_scheduler[14:7]),
    .sram_write      (mutant_scheduler[15]),
    .bank_address    (mutant_scheduler[51:16]),
    .chan_valid      (mutant_scheduler[52]),
    .chan_last       (mutant_scheduler[53]),
    .chan_context    (mutant_scheduler[56:54]),
    .chan_count      (mutant_scheduler[72:57]),
    .chan_frac_x     (mutant_scheduler[80:73]),
    .chan_frac_y     (mutant_scheduler[88:81]),
    .chan_row_odd    (mutant_scheduler[89]),
    .chan_col_odd    (mutant_scheduler[90]),
    .chan_half       (mutant_scheduler[91]),
    .table_ack_toggle(mutant_scheduler[92]),
    .table_rdata     (mutant_scheduler[156:93])
  );

  // start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // same state in both copies
  logic same_held;
  logic same_reset;
  logic [CONTEXTS-1:0] same_context_held;
  logic [CONTEXTS-1:0] same_context_reset;

  assign same_held = &same_context_held
                  && u_original_store.last_step == u_mutant_store.last_step
                  && u_original_store.finish_context == u_mutant_store.finish_context
                  && u_original_store.finish_tag == u_mutant_store.finish_tag
                  && u_original_store.finish_x == u_mutant_store.finish_x
                  && u_original_store.finish_y == u_mutant_store.finish_y
                  && u_original_store.finish_count_sum == u_mutant_store.finish_count_sum
                  && u_original_store.finish_flags == u_mutant_store.finish_flags
                  && u_original_store.record_tag == u_mutant_store.record_tag
                  && u_original_store.record_flags == u_mutant_store.record_flags
                  && u_original_store.record == u_mutant_store.record
                  && u_original_scheduler.cell_row == u_mutant_scheduler.cell_row
                  && u_original_scheduler.cell_col == u_mutant_scheduler.cell_col
                  && u_original_scheduler.frac_x == u_mutant_scheduler.frac_x
                  && u_original_scheduler.frac_y == u_mutant_scheduler.frac_y
                  && u_original_scheduler.bank_address == u_mutant_scheduler.bank_address
                  && u_original_scheduler.lane_a == u_mutant_scheduler.lane_a
                  && u_original_scheduler.lane_b == u_mutant_scheduler.lane_b
                  && u_original_scheduler.lane_c == u_mutant_scheduler.lane_c
                  && u_original_scheduler.lane_d == u_mutant_scheduler.lane_d
                  && u_original_scheduler.table_rdata == u_mutant_scheduler.table_rdata;

  assign same_reset = &same_context_reset
                   && u_original_store.start_pointer == u_mutant_store.start_pointer
                   && u_original_store.finish_valid == u_mutant_store.finish_valid
                   && u_original_store.record_valid == u_mutant_store.record_valid
                   && u_original_scheduler.slot_cycle == u_mutant_scheduler.slot_cycle
                   && u_original_scheduler.slot_context == u_mutant_scheduler.slot_context
                   && u_original_scheduler.step_active == u_mutant_scheduler.step_active
                   && u_original_scheduler.u_request_sync.meta == u_mutant_scheduler.u_request_sync.meta
                   && u_original_scheduler.u_request_sync.q == u_mutant_scheduler.u_request_sync.q
                   && u_original_scheduler.table_busy == u_mutant_scheduler.table_busy
                   && u_original_scheduler.table_stage == u_mutant_scheduler.table_stage
                   && u_original_scheduler.table_ack_toggle == u_mutant_scheduler.table_ack_toggle
                   && u_original_scheduler.sram_enable == u_mutant_scheduler.sram_enable
                   && u_original_scheduler.sram_write == u_mutant_scheduler.sram_write
                   && u_original_scheduler.lane_valid_a == u_mutant_scheduler.lane_valid_a
                   && u_original_scheduler.lane_valid_b == u_mutant_scheduler.lane_valid_b
                   && u_original_scheduler.lane_valid_c == u_mutant_scheduler.lane_valid_c
                   && u_original_scheduler.chan_valid == u_mutant_scheduler.chan_valid;

  // registers without reset power up alike
  always_comb begin
    if (first_cycle) begin
      assume (same_held);
    end
  end

  // update timing
  // a step that does not finish its event is answered by a non-last update
  // for its context, at most UPDATE_LIMIT cycles after its channel_last
  logic [2:0] slot_context;
  logic [4:0] slot_cycle;
  logic       step_active;
  logic       channel_last;
  logic       finishing;

  assign slot_context = u_original_scheduler.slot_context;
  assign slot_cycle   = u_original_scheduler.slot_cycle;
  assign step_active  = u_original_scheduler.step_active;
  assign channel_last = u_original_scheduler.channel_last;
  assign finishing    = u_original_store.finishing;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic       update_here;
    logic       expected;
    logic [6:0] age;
    logic [6:0] position;

    assign update_here = update_valid & ~update_last & (update_context == 3'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected <= 1'b0;
        age      <= '0;
      end else if (channel_last & (slot_context == 3'(c)) & ~finishing) begin
        expected <= 1'b1;
        age      <= 7'd1;
      end else if (update_here) begin
        expected <= 1'b0;
      end else if (expected) begin
        age <= age + 7'd1;
      end
    end

    always_comb begin
      if (expected && age >= 7'(UPDATE_LIMIT)) begin
        assume (update_here);
      end
    end

    // age implied by the slot position
    assign position = 7'(((int'(slot_context) + 2 - c) % 3) * 32) + 7'(slot_cycle) + 7'd1;

    assign same_context_held[c] = u_original_store.tag[c] == u_mutant_store.tag[c]
                               && u_original_store.position_x[c] == u_mutant_store.position_x[c]
                               && u_original_store.position_y[c] == u_mutant_store.position_y[c]
                               && u_original_store.count_sum[c] == u_mutant_store.count_sum[c]
                               && u_original_store.g_context[c].counts == u_mutant_store.g_context[c].counts;

    assign same_context_reset[c] = u_original_store.busy[c] == u_mutant_store.busy[c]
                                && u_original_store.placed[c] == u_mutant_store.placed[c]
                                && u_original_store.step_index[c] == u_mutant_store.step_index[c]
                                && u_original_store.flags[c] == u_mutant_store.flags[c]
                                && (c == MUTATED || u_original_store.waiting[c] == u_mutant_store.waiting[c]);

`ifndef OUTPUTS_ONLY
    always_comb begin
      // a waiting step is in its own slot or has its update outstanding
      if (u_original_store.waiting[c]) begin
        assert ((slot_context == 3'(c) && slot_cycle != 5'd0 && step_active) || expected);
      end

      // an outstanding update is due before the next slot of its context
      if (expected) begin
        assert (age <= 7'(UPDATE_LIMIT) && age == position);
      end

      // both gates see the same enable
      assert (u_original_store.g_context[c].u_count_gate.enable == u_mutant_store.g_context[c].u_count_gate.enable);
    end
`endif
  end

  always_comb begin
    assert (original_store == mutant_store);
    assert (original_scheduler == mutant_scheduler);
`ifndef OUTPUTS_ONLY
    assert (same_held);
    assert (same_reset);
    assert (slot_context < 3'(CONTEXTS));
    assert (!u_mutant_store.waiting[MUTATED]);
`endif
  end

endmodule
