// update_valid follows sums_valid by 17 cycles, or by up to 20 when a seed
// divide is still running at sums_valid. seed_valid follows the seed_ack
// cycle by 11 cycles
module newton_solver (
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
  output logic               update_valid,
  output logic [2:0]         update_context,
  output logic [15:0]        update_x,
  output logic [15:0]        update_y,
  output logic               update_singular,
  output logic               update_step_clamp,
  output logic               update_edge,
  output logic               update_last,
  output logic [15:0]        energy,
  output logic               energy_sat,
  input  logic               seed_req,
  input  logic [2:0]         seed_context,
  input  logic [21:0]        seed_scx,
  input  logic [21:0]        seed_scy,
  input  logic [19:0]        seed_sn,
  output logic               seed_ack,
  output logic               seed_valid,
  output logic [2:0]         seed_context_out,
  output logic [15:0]        seed_x,
  output logic [15:0]        seed_y,
  output logic               seed_edge
);

  localparam logic [16:0] GRID_MAX = 17'd61424;

  // common shift for the five sums
  logic [39:0] magnitude;
  logic [4:0]  shift;

  assign magnitude = (sum_sx ^ {40{sum_sx[39]}})
                   | (sum_sy ^ {40{sum_sy[39]}})
                   | (sum_ixx ^ {40{sum_ixx[39]}})
                   | (sum_ixy ^ {40{sum_ixy[39]}})
                   | (sum_iyy ^ {40{sum_iyy[39]}});

  always_comb begin
    shift = 5'd0;
    for (int bit_index = 17; bit_index < 39; bit_index++) begin
      if (magnitude[bit_index]) begin
        shift = 5'(bit_index - 16);
      end
    end
  end

  logic signed [17:0] sx;
  logic signed [17:0] sy;
  logic signed [17:0] ixx;
  logic signed [17:0] ixy;
  logic signed [17:0] iyy;
  logic [2:0]         step_context;
  logic [15:0]        step_x;
  logic [15:0]        step_y;
  logic               step_last;
  logic               step_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sx           <= '0;
      sy           <= '0;
      ixx          <= '0;
      ixy          <= '0;
      iyy          <= '0;
      step_context <= '0;
      step_x       <= '0;
      step_y       <= '0;
      step_last    <= 1'b0;
      step_zero    <= 1'b0;
    end else if (sums_valid) begin
      sx           <= 18'(sum_sx >>> shift);
      sy           <= 18'(sum_sy >>> shift);
      ixx          <= 18'(sum_ixx >>> shift);
      ixy          <= 18'(sum_ixy >>> shift);
      iyy          <= 18'(sum_iyy >>> shift);
      step_context <= sums_context;
      step_x       <= ctx_x;
      step_y       <= ctx_y;
      step_last    <= ctx_last_step;
      step_zero    <= ctx_zero;
    end
  end

  // step sequence
  // a step waits while a seed divide has more than 7 cycles left, so that
  // its phase 6 finds both dividers idle
  logic [4:0] phase;
  logic       waiting;
  logic [3:0] seed_left;
  logic       seed_start;
  logic       step_may_start;

  assign step_may_start = seed_left <= 4'd7;
  assign seed_start     = seed_req && phase == 5'd0 && !waiting && !sums_valid && seed_left == 4'd0;
  assign seed_ack       = seed_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= '0;
      waiting   <= 1'b0;
      seed_left <= '0;
    end else begin
      if (sums_valid || waiting) begin
        if (step_may_start) begin
          phase   <= 5'd1;
          waiting <= 1'b0;
        end else begin
          waiting <= 1'b1;
        end
      end else if (phase == 5'd16) begin
        phase <= 5'd0;
      end else if (phase != 5'd0) begin
        phase <= phase + 5'd1;
      end

      if (seed_start) begin
        seed_left <= 4'd10;
      end else if (seed_left != 4'd0) begin
        seed_left <= seed_left - 4'd1;
      end
    end
  end

  // determinant and numerators on one multiplier
  logic signed [17:0] next_a;
  logic signed [17:0] next_b;
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [35:0] product;
  logic signed [35:0] product_held;
  logic signed [36:0] difference;
  logic signed [36:0] det;

  always_comb begin
    case (phase)
      5'd1: begin
        next_a = ixx;
        next_b = iyy;
      end
      5'd2: begin
        next_a = ixy;
        next_b = ixy;
      end
      5'd3: begin
        next_a = iyy;
        next_b = sx;
      end
      5'd4: begin
        next_a = ixy;
        next_b = sy;
      end
      5'd5: begin
        next_a = ixx;
        next_b = sy;
      end
      default: begin
        next_a = ixy;
        next_b = sx;
      end
    endcase
  end

  // an 18 x 18 signed array with its result at 36 bits
  logic signed [35:0] signed_product;

  assign signed_product = operand_a * operand_b;
  assign difference     = 37'(product_held) - 37'(product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a    <= '0;
      operand_b    <= '0;
      product      <= '0;
      product_held <= '0;
      det          <= '0;
    end else begin
      operand_a    <= next_a;
      operand_b    <= next_b;
      product      <= signed_product;
      product_held <= product;
      if (phase == 5'd4) begin
        det <= difference;
      end
    end
  end

  // dx and dy divides, shared with the seed divide
  logic        singular;
  logic [35:0] numerator_magnitude;
  logic        start_x;
  logic        start_y;
  logic        negative_x;
  logic        negative_y;

  assign singular            = det <= 37'sd0;
  assign numerator_magnitude = difference[36] ? 36'(-difference) : 36'(difference);
  assign start_x             = seed_start || phase == 5'd6;
  assign start_y             = seed_start || phase == 5'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative_x <= 1'b0;
      negative_y <= 1'b0;
    end else begin
      if (phase == 5'd6) begin
        negative_x <= difference[36];
      end
      if (phase == 5'd8) begin
        negative_y <= difference[36];
      end
    end
  end

  logic [35:0] high_x;
  logic [35:0] high_y;
  logic [15:0] low_x;
  logic [15:0] low_y;
  logic [34:0] divisor;
  logic [3:0]  pair_count;

  assign high_x     = seed_start ? 36'(seed_scx[21:2]) : numerator_magnitude;
  assign high_y     = seed_start ? 36'(seed_scy[21:2]) : numerator_magnitude;
  assign low_x      = seed_start ? {seed_scx[1:0], 14'd0} : 16'd0;
  assign low_y      = seed_start ? {seed_scy[1:0], 14'd0} : 16'd0;
  assign divisor    = seed_start ? 35'(seed_sn) : det[34:0];
  assign pair_count = seed_start ? 4'd8 : 4'd6;

  logic [15:0] quotient_x;
  logic [15:0] quotient_y;
  logic        overflow_x;
  logic        overflow_y;

  divider #(
    .HIGH_WIDTH     (36),
    .DIVISOR_WIDTH  (35),
    .QUOTIENT_WIDTH (16)
  ) u_divider_x (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_x),
    .pair_count    (pair_count),
    .dividend_high (high_x),
    .dividend_low  (low_x),
    .divisor       (divisor),
    .quotient      (quotient_x),
    .overflow      (overflow_x)
  );

  divider #(
    .HIGH_WIDTH     (36),
    .DIVISOR_WIDTH  (35),
    .QUOTIENT_WIDTH (16)
  ) u_divider_y (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start_y),
    .pair_count    (pair_count),
    .dividend_high (high_y),
    .dividend_low  (low_y),
    .divisor       (divisor),
    .quotient      (quotient_y),
    .overflow      (overflow_y)
  );

  // energy divide, started with the sums of a last step
  logic [15:0] quotient_energy;
  logic        overflow_energy;

  divider #(
    .HIGH_WIDTH     (16),
    .DIVISOR_WIDTH  (20),
    .QUOTIENT_WIDTH (16)
  ) u_divider_energy (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (sums_valid && ctx_last_step),
    .pair_count    (4'd8),
    .dividend_high (ctx_count_sum[19:4]),
    .dividend_low  ({ctx_count_sum[3:0], 12'd0}),
    .divisor       (sum_mu),
    .quotient      (quotient_energy),
    .overflow      (overflow_energy)
  );

  // new position
  logic signed [13:0] step_dx;
  logic signed [13:0] step_dy;
  logic signed [17:0] moved_x;
  logic signed [17:0] moved_y;
  logic               edge_x;
  logic               edge_y;
  logic [15:0]        clamped_x;
  logic [15:0]        clamped_y;
  logic               energy_full;
  logic               step_taken;

  logic [12:0] magnitude_x;
  logic [12:0] magnitude_y;

  assign magnitude_x = overflow_x ? 13'd4096 : {1'b0, quotient_x[11:0]};
  assign magnitude_y = overflow_y ? 13'd4096 : {1'b0, quotient_y[11:0]};
  assign step_dx     = negative_x ? -$signed({1'b0, magnitude_x}) : $signed({1'b0, magnitude_x});
  assign step_dy     = negative_y ? -$signed({1'b0, magnitude_y}) : $signed({1'b0, magnitude_y});
  assign moved_x = $signed({2'b00, step_x}) + 18'(step_dx);
  assign moved_y = $signed({2'b00, step_y}) + 18'(step_dy);

  assign edge_x    = moved_x < 18'sd0 || moved_x > 18'sd61424;
  assign edge_y    = moved_y < 18'sd0 || moved_y > 18'sd61424;
  assign clamped_x = moved_x < 18'sd0 ? 16'd0 : (moved_x > 18'sd61424 ? 16'(GRID_MAX) : moved_x[15:0]);
  assign clamped_y = moved_y < 18'sd0 ? 16'd0 : (moved_y > 18'sd61424 ? 16'(GRID_MAX) : moved_y[15:0]);

  assign step_taken  = !step_zero && !singular;
  assign energy_full = overflow_energy || quotient_energy == 16'hffff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid      <= 1'b0;
      update_context    <= '0;
      update_x          <= '0;
      update_y          <= '0;
      update_singular   <= 1'b0;
      update_step_clamp <= 1'b0;
      update_edge       <= 1'b0;
      update_last       <= 1'b0;
      energy            <= '0;
      energy_sat        <= 1'b0;
    end else begin
      update_valid <= phase == 5'd16;
      if (phase == 5'd16) begin
        update_context    <= step_context;
        update_x          <= step_taken ? clamped_x : step_x;
        update_y          <= step_taken ? clamped_y : step_y;
        update_singular   <= !step_zero && singular;
        update_step_clamp <= step_taken && (overflow_x || overflow_y);
        update_edge       <= step_taken && (edge_x || edge_y);
        update_last       <= step_last;
        energy            <= (!step_last || step_zero) ? 16'd0 : (energy_full ? 16'hffff : quotient_energy);
        energy_sat        <= step_last && !step_zero && energy_full;
      end
    end
  end

  // seed position
  logic [2:0]  seed_context_held;
  logic [16:0] seed_sum_x;
  logic [16:0] seed_sum_y;

  assign seed_sum_x = 17'd6144 + (overflow_x ? 17'd65535 : 17'(quotient_x));
  assign seed_sum_y = 17'd6144 + (overflow_y ? 17'd65535 : 17'(quotient_y));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_context_held <= '0;
      seed_valid        <= 1'b0;
      seed_context_out  <= '0;
      seed_x            <= '0;
      seed_y            <= '0;
      seed_edge         <= 1'b0;
    end else begin
      if (seed_start) begin
        seed_context_held <= seed_context;
      end

      seed_valid <= seed_left == 4'd1;
      if (seed_left == 4'd1) begin
        seed_context_out <= seed_context_held;
        seed_x           <= seed_sum_x > GRID_MAX ? 16'(GRID_MAX) : seed_sum_x[15:0];
        seed_y           <= seed_sum_y > GRID_MAX ? 16'(GRID_MAX) : seed_sum_y[15:0];
        seed_edge        <= seed_sum_x > GRID_MAX || seed_sum_y > GRID_MAX;
      end
    end
  end

endmodule
