// the first cycle after start only compares dividend_high with the divisor,
// and overflow means the quotient needs more than 2 * pair_count bits.
// results are final pair_count + 2 cycles after start. the dividend bits
// share the quotient register, so only its low 2 * pair_count bits are valid.
module divider #(
  parameter int HIGH_WIDTH     = 36,
  parameter int DIVISOR_WIDTH  = 35,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [3:0]                pair_count,
  input  logic [HIGH_WIDTH-1:0]     dividend_high,
  input  logic [QUOTIENT_WIDTH-1:0] dividend_low,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient,
  output logic                      overflow
);

  localparam int REMAINDER_WIDTH = (HIGH_WIDTH > DIVISOR_WIDTH + 1) ? HIGH_WIDTH : DIVISOR_WIDTH + 1;

  logic [REMAINDER_WIDTH-2:0] remainder;
  logic [DIVISOR_WIDTH-1:0]   divisor_reg;
  logic [3:0]                 pairs_left;
  logic                       comparing;
  logic                       busy;
  logic                       spare_bit;

  // first restoring step, also the overflow compare
  // remainder holds dividend_high >> 1 during the compare and spare_bit its
  // last bit, which keeps a wide select off the start of the subtract path
  logic [REMAINDER_WIDTH-1:0] first_in;
  logic [REMAINDER_WIDTH:0]   first_diff;
  logic                       first_bit;

  assign first_in   = {remainder, comparing ? spare_bit : quotient[QUOTIENT_WIDTH-1]};
  assign first_diff = {1'b0, first_in} - {{(REMAINDER_WIDTH - DIVISOR_WIDTH + 1){1'b0}}, divisor_reg};
  assign first_bit  = ~first_diff[REMAINDER_WIDTH];

  // second restoring step, decided beside the first: with r = first_in and
  // q the next dividend bit, the second step compares 2r + q - 2d (after a
  // subtract) or 2r + q (after none) with d, so 2r + q - 3d and 2r + q - d
  // are formed at once with r - d, and the two signs select the remainder.
  // this keeps one subtract on the path in place of two. the forms agree
  // with two steps in series while the remainder is below the divisor,
  // which holds in every cycle after a compare without overflow; after an
  // overflow the quotient is not used
  logic [REMAINDER_WIDTH:0]   second_in;
  logic [REMAINDER_WIDTH+1:0] after_none;
  logic [REMAINDER_WIDTH+1:0] after_subtract;
  logic                       second_bit;
  logic [REMAINDER_WIDTH-2:0] second_out;
  logic [DIVISOR_WIDTH+1:0]   divisor_3;

  assign second_in      = {first_in, quotient[QUOTIENT_WIDTH-2]};
  assign after_none     = {1'b0, second_in} - (REMAINDER_WIDTH + 2)'(divisor_reg);
  assign after_subtract = {1'b0, second_in} - (REMAINDER_WIDTH + 2)'(divisor_3);
  assign second_bit     = first_bit ? ~after_subtract[REMAINDER_WIDTH+1] : ~after_none[REMAINDER_WIDTH+1];

  always_comb begin
    case ({first_bit, second_bit})
      2'b11:   second_out = after_subtract[REMAINDER_WIDTH-2:0];
      2'b10:   second_out = {first_diff[REMAINDER_WIDTH-3:0], quotient[QUOTIENT_WIDTH-2]};
      2'b01:   second_out = after_none[REMAINDER_WIDTH-2:0];
      default: second_out = second_in[REMAINDER_WIDTH-2:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder   <= '0;
      divisor_reg <= '0;
      divisor_3   <= '0;
      pairs_left  <= '0;
      comparing   <= 1'b0;
      spare_bit   <= 1'b0;
      busy        <= 1'b0;
      quotient    <= '0;
      overflow    <= 1'b0;
    end else begin
      if (start && !busy) begin
        remainder   <= (REMAINDER_WIDTH - 1)'(dividend_high >> 1);
        spare_bit   <= dividend_high[0];
        divisor_reg <= divisor;
        pairs_left  <= pair_count;
        comparing   <= 1'b1;
        busy        <= 1'b1;
        quotient    <= dividend_low;
        overflow    <= 1'b0;
      end else if (comparing) begin
        remainder <= first_in[REMAINDER_WIDTH-2:0];
        divisor_3 <= {divisor_reg, 1'b0} + (DIVISOR_WIDTH + 2)'(divisor_reg);
        comparing <= 1'b0;
        overflow  <= first_bit;
      end else if (busy) begin
        remainder  <= second_out;
        quotient   <= {quotient[QUOTIENT_WIDTH-3:0], first_bit, second_bit};
        pairs_left <= pairs_left - 4'd1;
        if (pairs_left == 4'd1) begin
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
