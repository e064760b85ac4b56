module interpolator (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                chan_valid,
  input  logic                chan_last,
  input  logic [2:0]          chan_context,
  input  logic [15:0]         chan_count,
  input  logic [7:0]          chan_frac_x,
  input  logic [7:0]          chan_frac_y,
  input  logic                chan_row_odd,
  input  logic                chan_col_odd,
  input  logic                chan_half,
  input  logic [511:0]        read_data,
  output logic                sums_valid,
  output logic [2:0]          sums_context,
  output logic signed [39:0]  sum_sx,
  output logic signed [39:0]  sum_sy,
  output logic signed [39:0]  sum_ixx,
  output logic signed [39:0]  sum_ixy,
  output logic signed [39:0]  sum_iyy,
  output logic [19:0]         sum_mu
);

  // the shared multiplies take each operand as 17 signed bits, its sign bit
  // set only for a signed operand, which maps to a smaller and faster array
  // than an unsigned product with a correction for each negative operand.
  // a blend subtracts its correction from the near term in the multiply stage,
  // which keeps the subtract off the product path
  function automatic logic [24:0] row_base(input logic [16:0] near,
                                           input logic negative,
                                           input logic [6:0] weight);
    row_base = {near, 8'd0} - (negative ? {weight, 18'd0} : 25'd0);
  endfunction

  function automatic logic [31:0] column_base(input logic [23:0] near,
                                              input logic negative,
                                              input logic [5:0] weight);
    column_base = {near, 8'd0} - (negative ? {weight, 26'd0} : 32'd0);
  endfunction

  function automatic logic [15:0] column_sum(input logic [31:0] base,
                                             input logic [31:0] product);
    logic [31:0] total;
    total      = base + product;
    column_sum = 16'(total >> 16);
  endfunction

  function automatic logic [31:0] multiply_16(input logic [15:0] a,
                                             input logic a_signed,
                                             input logic [15:0] b,
                                             input logic b_signed);
    logic signed [16:0] a_wide;
    logic signed [16:0] b_wide;
    // the two top bits only repeat the sign
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] full;
    /* verilator lint_on UNUSEDSIGNAL */
    a_wide      = {a_signed & a[15], a};
    b_wide      = {b_signed & b[15], b};
    full        = a_wide * b_wide;
    multiply_16 = full[31:0];
  endfunction

  function automatic logic signed [15:0] saturate_16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      saturate_16 = 16'sd32767;
    end else if (value < -22'sd32768) begin
      saturate_16 = -16'sd32768;
    end else begin
      saturate_16 = value[15:0];
    end
  endfunction

  // channel position in the pipeline
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic valid_7;
  logic valid_8;
  logic valid_9;
  logic valid_10;
  logic valid_11;
  logic valid_12;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
      valid_12 <= 1'b0;
    end else begin
      valid_1 <= chan_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
      valid_12 <= valid_11;
    end
  end

  // stage e: half select
  // the words are taken in every cycle and hold a channel only in the cycle
  // after chan_valid, so gy and mu are kept one cycle longer in upper_word
  logic [63:0] bank_word [4];
  logic [31:0] upper_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_word[bank]  <= '0;
        upper_word[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_word[bank]  <= read_data[128 * bank + 64 * chan_half +: 64];
        upper_word[bank] <= {bank_word[bank][63:48], bank_word[bank][31:16]};
      end
    end
  end

  logic [7:0]  frac_x;
  logic [7:0]  frac_y;
  logic        row_odd;
  logic        col_odd;
  logic [15:0] count_e;
  logic [2:0]  context_e;
  logic        last_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_x    <= '0;
      frac_y    <= '0;
      row_odd   <= 1'b0;
      col_odd   <= 1'b0;
      count_e   <= '0;
      context_e <= '0;
      last_e    <= 1'b0;
    end else if (chan_valid) begin
      frac_x    <= chan_frac_x;
      frac_y    <= chan_frac_y;
      row_odd   <= chan_row_odd;
      col_odd   <= chan_col_odd;
      count_e   <= chan_count;
      context_e <= chan_context;
      last_e    <= chan_last;
    end
  end

  // channel fields held for the blends and products
  // every stage from here on takes two cycles per channel, so a field that is
  // loaded with valid_k stays in place until valid_k of the next channel
  logic [7:0]  frac_y_blend;
  logic [7:0]  frac_y_column;
  logic        row_odd_blend;
  logic        row_odd_column;
  logic [15:0] count_blend;
  logic [15:0] count_column;
  logic [15:0] count_product;
  logic [2:0]  context_blend;
  logic [2:0]  context_column;
  logic [2:0]  context_product;
  logic [2:0]  context_total;
  logic        last_blend;
  logic        last_column;
  logic        last_product;
  logic        last_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_y_blend    <= '0;
      frac_y_column   <= '0;
      row_odd_blend   <= 1'b0;
      row_odd_column  <= 1'b0;
      count_blend     <= '0;
      count_column    <= '0;
      count_product   <= '0;
      context_blend   <= '0;
      context_column  <= '0;
      context_product <= '0;
      context_total   <= '0;
      last_blend      <= 1'b0;
      last_column     <= 1'b0;
      last_product    <= 1'b0;
      last_total      <= 1'b0;
    end else begin
      if (valid_2) begin
        frac_y_blend  <= frac_y;
        row_odd_blend <= row_odd;
        count_blend   <= count_e;
        context_blend <= context_e;
        last_blend    <= last_e;
      end

      if (valid_3) begin
        frac_y_column  <= frac_y_blend;
        row_odd_column <= row_odd_blend;
      end

      if (valid_4) begin
        count_column   <= count_blend;
        context_column <= context_blend;
        last_column    <= last_blend;
      end

      if (valid_6) begin
        count_product   <= count_column;
        context_product <= context_column;
        last_product    <= last_column;
      end

      if (valid_8) begin
        context_total <= context_product;
        last_total    <= last_product;
      end
    end
  end

  // blend weights, one register per multiplier
  // the copies load under different enables so that synthesis cannot merge
  // them back into one register with a wide fan-out, and every enable holds
  // the channel's weight through both cycles of its blend
  logic [7:0] weight_x [4];
  logic [7:0] weight_y [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int copy = 0; copy < 4; copy++) begin
        weight_x[copy] <= '0;
      end
      for (int copy = 0; copy < 2; copy++) begin
        weight_y[copy] <= '0;
      end
    end else begin
      weight_x[0] <= frac_x;

      if (valid_1) begin
        weight_x[1] <= frac_x;
      end

      if (!valid_2) begin
        weight_x[2] <= frac_x;
      end

      if (valid_1 || valid_2) begin
        weight_x[3] <= frac_x;
      end

      weight_y[0] <= frac_y_column;

      if (valid_4) begin
        weight_y[1] <= frac_y_column;
      end
    end
  end

  // row corners: rmu and gx first, then gy and mu
  // banks 0 and 2 hold the even columns, so an odd cell swaps near and far
  logic [16:0] field_a [4];
  logic [16:0] field_b [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (valid_1) begin
        field_a[bank] = {1'b0, bank_word[bank][15:0]};
        field_b[bank] = {bank_word[bank][47], bank_word[bank][47:32]};
      end else begin
        field_a[bank] = {upper_word[bank][15], upper_word[bank][15:0]};
        field_b[bank] = {1'b0, upper_word[bank][31:16]};
      end
    end
  end

  logic [16:0] near_a [2];
  logic [16:0] near_b [2];
  logic [16:0] far_a [2];
  logic [16:0] far_b [2];

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      near_a[row] = field_a[2 * row + col_odd];
      near_b[row] = field_b[2 * row + col_odd];
      far_a[row]  = field_a[2 * row + !col_odd];
      far_b[row]  = field_b[2 * row + !col_odd];
    end
  end

  logic [16:0] row_near_a [2];
  logic [16:0] row_near_b [2];
  logic [17:0] row_difference_a [2];
  logic [17:0] row_difference_b [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 2; row++) begin
        row_near_a[row]       <= '0;
        row_near_b[row]       <= '0;
        row_difference_a[row] <= '0;
        row_difference_b[row] <= '0;
      end
    end else begin
      for (int row = 0; row < 2; row++) begin
        row_near_a[row]       <= near_a[row];
        row_near_b[row]       <= near_b[row];
        row_difference_a[row] <= {far_a[row][16], far_a[row]} - {near_a[row][16], near_a[row]};
        row_difference_b[row] <= {far_b[row][16], far_b[row]} - {near_b[row][16], near_b[row]};
      end
    end
  end

  // row blend multiply
  logic [24:0] row_base_a [2];
  logic [24:0] row_base_b [2];
  logic [24:0] row_product_a [2];
  logic [24:0] row_product_b [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 2; row++) begin
        row_base_a[row]    <= '0;
        row_base_b[row]    <= '0;
        row_product_a[row] <= '0;
        row_product_b[row] <= '0;
      end
    end else begin
      for (int row = 0; row < 2; row++) begin
        row_base_a[row]    <= row_base(row_near_a[row], row_difference_a[row][17], weight_x[row][6:0]);
        row_base_b[row]    <= row_base(row_near_b[row], row_difference_b[row][17], weight_x[2 + row][6:0]);
        row_product_a[row] <= 25'(row_difference_a[row]) * 25'(weight_x[row]);
        row_product_b[row] <= 25'(row_difference_b[row]) * 25'(weight_x[2 + row]);
      end
    end
  end

  // row blend add
  logic [24:0] row_a [2];
  logic [24:0] row_b [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int row = 0; row < 2; row++) begin
        row_a[row] <= '0;
        row_b[row] <= '0;
      end
    end else begin
      for (int row = 0; row < 2; row++) begin
        row_a[row] <= row_base_a[row] + row_product_a[row];
        row_b[row] <= row_base_b[row] + row_product_b[row];
      end
    end
  end

  // column corners
  logic [23:0] column_near_a;
  logic [23:0] column_near_b;
  logic [25:0] column_difference_a;
  logic [25:0] column_difference_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_near_a       <= '0;
      column_near_b       <= '0;
      column_difference_a <= '0;
      column_difference_b <= '0;
    end else begin
      column_near_a       <= row_a[row_odd_column][23:0];
      column_near_b       <= row_b[row_odd_column][23:0];
      column_difference_a <= {row_a[!row_odd_column][24], row_a[!row_odd_column]}
                           - {row_a[row_odd_column][24], row_a[row_odd_column]};
      column_difference_b <= {row_b[!row_odd_column][24], row_b[!row_odd_column]}
                           - {row_b[row_odd_column][24], row_b[row_odd_column]};
    end
  end

  // column blend multiply
  logic [31:0] column_base_a;
  logic [31:0] column_base_b;
  logic [31:0] column_product_a;
  logic [31:0] column_product_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_base_a    <= '0;
      column_base_b    <= '0;
      column_product_a <= '0;
      column_product_b <= '0;
    end else begin
      column_base_a    <= column_base(column_near_a, column_difference_a[25], weight_y[0][5:0]);
      column_base_b    <= column_base(column_near_b, column_difference_b[25], weight_y[1][5:0]);
      column_product_a <= 32'(column_difference_a) * 32'(weight_y[0]);
      column_product_b <= 32'(column_difference_b) * 32'(weight_y[1]);
    end
  end

  // column blend add
  logic [15:0] column_a;
  logic [15:0] column_b;
  logic [15:0] m;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_a <= '0;
      column_b <= '0;
      m        <= '0;
    end else begin
      column_a <= column_sum(column_base_a, column_product_a);
      column_b <= column_sum(column_base_b, column_product_b);

      if (valid_8) begin
        m <= column_b;
      end
    end
  end

  // score and fisher terms on four shared multipliers
  // each multiplier reads only its own operand registers, and every product
  // is registered before any saturation, select or sum, because the product
  // followed by the saturation and the operand select did not meet timing
  // once placed. t, gxs and gys therefore reach an operand register two
  // cycles after their multiply, and the multiplies that use them follow in
  // the third and fourth cycle of the channel:
  //   valid_8:  n * rm, gxi * rm (and gxi * t, gyi * t of the channel before)
  //   valid_9:  gyi * rm (and gxi * gxs, gyi * gxs, gyi * gys of the channel before)
  //   valid_10: gxi * t, gyi * t
  //   valid_11: gxi * gxs, gyi * gxs, gyi * gys
  // channels enter on one parity of the cycle count only (the scheduler
  // issues them on odd slot cycles), so the multiplier uses of two channels
  // interleave without collision; the assertion channel_parity checks this
  logic [31:0]        product_1;
  logic [31:0]        product_2;
  logic [31:0]        product_3;
  logic [31:0]        product_4;
  logic [15:0]        operand_1a;
  logic [15:0]        operand_1b;
  logic signed [15:0] operand_2a;
  logic [15:0]        operand_2b;
  logic signed [15:0] operand_3a;
  logic signed [15:0] operand_3b;
  logic signed [15:0] operand_4a;
  logic signed [15:0] operand_4b;
  logic signed [15:0] gx_held;
  logic signed [15:0] gxs_held;

  assign product_1 = multiply_16(operand_1a, valid_9, operand_1b, 1'b0);
  assign product_2 = multiply_16(operand_2a, 1'b1, operand_2b, valid_11);
  assign product_3 = multiply_16(operand_3a, 1'b1, operand_3b, 1'b1);
  assign product_4 = multiply_16(operand_4a, 1'b1, operand_4b, 1'b1);

  logic [31:0]        held_1;
  logic signed [31:0] held_2;
  logic signed [31:0] held_3;
  logic signed [31:0] held_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_1 <= '0;
      held_2 <= '0;
      held_3 <= '0;
      held_4 <= '0;
    end else begin
      held_1 <= product_1;
      held_2 <= product_2;
      held_3 <= product_3;
      held_4 <= product_4;
    end
  end

  // held_1 is n * rm in the valid_9 cycle and gyi * rm in the valid_10 cycle;
  // n * rm is never negative, so t saturates only at the top
  logic [21:0]        scaled_1;
  logic signed [15:0] t;
  logic signed [15:0] gxs;
  logic signed [15:0] gys;

  assign scaled_1 = 22'(held_1 >> 10);
  assign t        = (scaled_1 > 22'd36863) ? 16'sd32767 : 16'(scaled_1 - 22'd4096);
  assign gxs      = saturate_16($signed(held_2[31:10]));
  assign gys      = saturate_16($signed(scaled_1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_1a <= '0;
      operand_1b <= '0;
      operand_2a <= '0;
      operand_2b <= '0;
      operand_3a <= '0;
      operand_3b <= '0;
      operand_4a <= '0;
      operand_4b <= '0;
      gx_held    <= '0;
      gxs_held   <= '0;
    end else begin
      if (valid_7) begin
        operand_1a <= count_product;
        operand_1b <= column_a;
        operand_2a <= column_b;
        operand_2b <= column_a;
        gx_held    <= column_b;
      end else if (valid_8) begin
        operand_1a <= column_a;
      end

      if (valid_9) begin
        operand_3a <= gx_held;
        operand_3b <= t;
        operand_4a <= operand_1a;
        operand_4b <= t;
        gxs_held   <= gxs;
      end else if (valid_10) begin
        operand_2a <= operand_3a;
        operand_2b <= gxs_held;
        operand_3a <= operand_4a;
        operand_3b <= gxs_held;
        operand_4b <= gys;
      end
    end
  end

  // sums: sx and sy after stage 11, ixx, ixy, iyy and smu after stage 12
  // sixteen terms of at most 2^30 fit in 36 bits, so the upper four bits of
  // every sum are sign copies
  logic signed [35:0] total_sx;
  logic signed [35:0] total_sy;
  logic signed [35:0] total_ixx;
  logic signed [35:0] total_ixy;
  logic signed [35:0] total_iyy;
  logic               starting;
  logic [2:0]         context_late;
  logic               last_late;
  logic [15:0]        m_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_sx     <= '0;
      total_sy     <= '0;
      total_ixx    <= '0;
      total_ixy    <= '0;
      total_iyy    <= '0;
      sum_mu       <= '0;
      starting     <= 1'b1;
      context_late <= '0;
      last_late    <= 1'b0;
      m_late       <= '0;
      sums_valid   <= 1'b0;
      sums_context <= '0;
    end else begin
      if (valid_10) begin
        context_late <= context_total;
        last_late    <= last_total;
        m_late       <= m;
      end

      if (valid_11) begin
        total_sx <= starting ? 36'(held_3) : total_sx + 36'(held_3);
        total_sy <= starting ? 36'(held_4) : total_sy + 36'(held_4);
      end

      if (valid_12) begin
        total_ixx <= starting ? 36'(held_2) : total_ixx + 36'(held_2);
        total_ixy <= starting ? 36'(held_3) : total_ixy + 36'(held_3);
        total_iyy <= starting ? 36'(held_4) : total_iyy + 36'(held_4);
        sum_mu    <= starting ? 20'(m_late) : sum_mu + 20'(m_late);
        starting  <= last_late;
      end

      sums_valid   <= valid_12 && last_late;
      sums_context <= context_late;
    end
  end

  // two channels never enter one or three cycles apart, which the shared
  // multipliers and the operand registers above rely on
  channel_parity: assert property (@(posedge clk) !(chan_valid && (valid_1 || valid_3)));

  assign sum_sx  = 40'(total_sx);
  assign sum_sy  = 40'(total_sy);
  assign sum_ixx = 40'(total_ixx);
  assign sum_ixy = 40'(total_ixy);
  assign sum_iyy = 40'(total_iyy);

endmodule
