module step_scheduler_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_ready,
  input  logic [11:0]  slot_x,
  input  logic [11:0]  slot_y,
  input  logic [15:0]  slot_count,
  input  logic [511:0] read_data,
  input  logic         table_req_toggle,
  input  logic         table_write,
  input  logic [11:0]  table_addr
);

  localparam int OUTPUT_WIDTH = 3 + 1 + 1 + 1 + 1 + 8 + 1 + 36 + 1 + 1 + 3 + 16 + 8 + 8 + 1 + 1 + 1 + 1 + 64;

  logic [OUTPUT_WIDTH-1:0] original_outputs;
  logic [OUTPUT_WIDTH-1:0] mutant_outputs;

  step_scheduler u_original (
    .clk, .rst_n, .slot_ready, .slot_x, .slot_y, .slot_count, .read_data,
    .table_req_toggle, .table_write, .table_addr,
    .slot_context    (original_outputs[2:0]),
    .slot_start      (original_outputs[3]),
    .step_begin      (original_outputs[4]),
    .channel_issue   (original_outputs[5]),
    .channel_last    (original_outputs[6]),
    .sram_enable     (original_outputs[14:7]),
    .sram_write      (original_outputs[15]),
    .bank_address    (original_outputs[51:16]),
    .chan_valid      (original_outputs[52]),
    .chan_last       (original_outputs[53]),
    .chan_context    (original_outputs[56:54]),
    .chan_count      (original_outputs[72:57]),
    .chan_frac_x     (original_outputs[80:73]),
    .chan_frac_y     (original_outputs[88:81]),
    .chan_row_odd    (original_outputs[89]),
    .chan_col_odd    (original_outputs[90]),
    .chan_half       (original_outputs[91]),
    .table_ack_toggle(original_outputs[92]),
    .table_rdata     (original_outputs[156:93])
  );

  step_scheduler_mutant u_mutant (
    .clk, .rst_n, .slot_ready, .slot_x, .slot_y, .slot_count, .read_data,
    .table_req_toggle, .table_write, .table_addr,
    .slot_context    (mutant_outputs[2:0]),
    .slot_start      (mutant_outputs[3]),
    .step_begin      (mutant_outputs[4]),
    .channel_issue   (mutant_outputs[5]),
    .channel_last    (mutant_outputs[6]),
    .sram_enable     (mutant_outputs[14:7]),
    .sram_write      (mutant_outputs[15]),
    .bank_address    (mutant_outputs[51:16]),
    .chan_valid      (mutant_outputs[52]),
    .chan_last       (mutant_outputs[53]),
    .chan_context    (mutant_outputs[56:54]),
    .chan_count      (mutant_outputs[72:57]),
    .chan_frac_x     (mutant_outputs[80:73]),
    .chan_frac_y     (mutant_outputs[88:81]),
    .chan_row_odd    (mutant_outputs[89]),
    .chan_col_odd    (mutant_outputs[90]),
    .chan_half       (mutant_outputs[91]),
    .table_ack_toggle(mutant_outputs[92]),
    .table_rdata     (mutant_outputs[156:93])
  );

  // registers without reset
  logic same_held;

  assign same_held = u_original.cell_row == u_mutant.cell_row
                  && u_original.cell_col == u_mutant.cell_col
                  && u_original.frac_x == u_mutant.frac_x
                  && u_original.frac_y == u_mutant.frac_y
                  && u_original.bank_address == u_mutant.bank_address
                  && u_original.lane_a == u_mutant.lane_a
                  && u_original.lane_b == u_mutant.lane_b
                  && u_original.lane_c == u_mutant.lane_c
                  && u_original.lane_d == u_mutant.lane_d
                  && u_original.table_rdata == u_mutant.table_rdata;

  // registers with reset, less step_active
  logic same_reset;

  assign same_reset = u_original.slot_cycle == u_mutant.slot_cycle
                   && u_original.slot_context == u_mutant.slot_context
                   && u_original.u_request_sync.meta == u_mutant.u_request_sync.meta
                   && u_original.u_request_sync.q == u_mutant.u_request_sync.q
                   && u_original.table_busy == u_mutant.table_busy
                   && u_original.table_stage == u_mutant.table_stage
                   && u_original.table_ack_toggle == u_mutant.table_ack_toggle
                   && u_original.sram_enable == u_mutant.sram_enable
                   && u_original.sram_write == u_mutant.sram_write
                   && u_original.lane_valid_a == u_mutant.lane_valid_a
                   && u_original.lane_valid_b == u_mutant.lane_valid_b
                   && u_original.lane_valid_c == u_mutant.lane_valid_c
                   && u_original.chan_valid == u_mutant.chan_valid;

  // start in reset, both copies powered up alike except step_active
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
      assume (same_held);
    end
  end

  always_comb begin
    assert (original_outputs == mutant_outputs);
`ifndef OUTPUTS_ONLY
    assert (same_held);
    assert (same_reset);

    // step_active is loaded at every slot start and read only on odd slot cycles
    if (u_original.slot_cycle != 5'd0) begin
      assert (u_original.step_active == u_mutant.step_active);
    end
`endif
  end

endmodule
