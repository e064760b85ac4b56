module newton_solver_miter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sums_valid,
  input  logic [2:0]         sums_context,
  input  logic signed [39:0] sum_sx,
  input  logic signed [39:0] sum_sy,
  input  logic signed [39:0] sum_ixx,
  input  logic signed [39:0] sum_ixy,
  input  logic signed [39:0] sum_iyy,
  input  logic [19:0]        sum_mu,
  input  logic [15:0]        ctx_x,
  input  logic [15:0]        ctx_y,
  input  logic               ctx_last_step,
  input  logic               ctx_zero,
  input  logic [19:0]        ctx_count_sum,
  input  logic               seed_req,
  input  logic [2:0]         seed_context,
  input  logic [21:0]        seed_scx,
  input  logic [21:0]        seed_scy,
  input  logic [19:0]        seed_sn
);

  localparam int OUTPUT_WIDTH = 1 + 3 + 16 + 16 + 1 + 1 + 1 + 1 + 16 + 1 + 1 + 1 + 3 + 16 + 16 + 1;

  logic [OUTPUT_WIDTH-1:0] original_outputs;
  logic [OUTPUT_WIDTH-1:0] mutant_outputs;

  newton_solver u_original (
    .clk, .rst_n, .sums_valid, .sums_context, .sum_sx, .sum_sy, .sum_ixx, .sum_ixy, .sum_iyy, .sum_mu,
    .ctx_x, .ctx_y, .ctx_last_step, .ctx_zero, .ctx_count_sum,
    .seed_req, .seed_context, .seed_scx, .seed_scy, .seed_sn,
    .update_valid     (original_outputs[0]),
    .update_context   (original_outputs[3:1]),
    .update_x         (original_outputs[19:4]),
    .update_y         (original_outputs[35:20]),
    .update_singular  (original_outputs[36]),
    .update_step_clamp(original_outputs[37]),
    .update_edge      (original_outputs[38]),
    .update_last      (original_outputs[39]),
    .energy           (original_outputs[55:40]),
    .energy_sat       (original_outputs[56]),
    .seed_ack         (original_outputs[57]),
    .seed_valid       (original_outputs[58]),
    .seed_context_out (original_outputs[61:59]),
    .seed_x           (original_outputs[77:62]),
    .seed_y           (original_outputs[93:78]),
    .seed_edge        (original_outputs[94])
  );

  newton_solver_mutant u_mutant (
    .clk, .rst_n, .sums_valid, .sums_context, .sum_sx, .sum_sy, .sum_ixx, .sum_ixy, .sum_iyy, .sum_mu,
    .ctx_x, .ctx_y, .ctx_last_step, .ctx_zero, .ctx_count_sum,
    .seed_req, .seed_context, .seed_scx, .seed_scy, .seed_sn,
    .update_valid     (mutant_outputs[0]),
    .update_context   (mutant_outputs[3:1]),
    .update_x         (mutant_outputs[19:4]),
    .update_y         (mutant_outputs[35:20]),
    .update_singular  (mutant_outputs[36]),
    .update_step_clamp(mutant_outputs[37]),
    .update_edge      (mutant_outputs[38]),
    .update_last      (mutant_outputs[39]),
    .energy           (mutant_outputs[55:40]),
    .energy_sat       (mutant_outputs[56]),
    .seed_ack         (mutant_outputs[57]),
    .seed_valid       (mutant_outputs[58]),
    .seed_context_out (mutant_outputs[61:59]),
    .seed_x           (mutant_outputs[77:62]),
    .seed_y           (mutant_outputs[93:78]),
    .seed_edge        (mutant_outputs[94])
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

  // the proof script cuts the multiplier, so a product is only known to
  // follow its operands
  always_comb begin
    if (u_original.operand_a == u_mutant.operand_a && u_original.operand_b == u_mutant.operand_b) begin
      assume (u_original.signed_product == u_mutant.signed_product);
    end
  end

  // same state in both copies
  `define SAME_DIVIDER(name) \
    (u_original.name.remainder == u_mutant.name.remainder && \
     u_original.name.divisor_reg == u_mutant.name.divisor_reg && \
     u_original.name.divisor_3 == u_mutant.name.divisor_3 && \
     u_original.name.pairs_left == u_mutant.name.pairs_left && \
     u_original.name.comparing == u_mutant.name.comparing && \
     u_original.name.busy == u_mutant.name.busy && \
     u_original.name.spare_bit == u_mutant.name.spare_bit && \
     u_original.name.quotient == u_mutant.name.quotient && \
     u_original.name.overflow == u_mutant.name.overflow)

  logic same_sequence;
  logic same_operands;
  logic same_dividers;

  assign same_sequence = u_original.phase == u_mutant.phase
                      && u_original.waiting == u_mutant.waiting
                      && u_original.seed_left == u_mutant.seed_left
                      && u_original.seed_context_held == u_mutant.seed_context_held;

  assign same_operands = u_original.sx == u_mutant.sx
                      && u_original.sy == u_mutant.sy
                      && u_original.ixx == u_mutant.ixx
                      && u_original.ixy == u_mutant.ixy
                      && u_original.iyy == u_mutant.iyy
                      && u_original.step_context == u_mutant.step_context
                      && u_original.step_x == u_mutant.step_x
                      && u_original.step_y == u_mutant.step_y
                      && u_original.step_last == u_mutant.step_last
                      && u_original.step_zero == u_mutant.step_zero
                      && u_original.operand_a == u_mutant.operand_a
                      && u_original.operand_b == u_mutant.operand_b
                      && u_original.product == u_mutant.product
                      && u_original.product_held == u_mutant.product_held
                      && u_original.det == u_mutant.det
                      && u_original.negative_x == u_mutant.negative_x
                      && u_original.negative_y == u_mutant.negative_y;

  assign same_dividers = `SAME_DIVIDER(u_divider_x)
                      && `SAME_DIVIDER(u_divider_y)
                      && `SAME_DIVIDER(u_divider_energy);

  always_comb begin
    assert (original_outputs == mutant_outputs);
`ifndef OUTPUTS_ONLY
    assert (same_sequence);
    assert (same_operands);
    assert (same_dividers);

    // a step only waits while a seed divide has 7 or more cycles to run
    assert (!u_original.waiting || u_original.seed_left >= 4'd7);
`endif
  end

endmodule
