module interpolator_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic               chan_valid;
  logic               chan_last;
  logic [2:0]         chan_context;
  logic [15:0]        chan_count;
  logic [7:0]         chan_frac_x;
  logic [7:0]         chan_frac_y;
  logic               chan_row_odd;
  logic               chan_col_odd;
  logic               chan_half;
  logic [511:0]       read_data;
  logic               sums_valid;
  logic [2:0]         sums_context;
  logic signed [39:0] sum_sx;
  logic signed [39:0] sum_sy;
  logic signed [39:0] sum_ixx;
  logic signed [39:0] sum_ixy;
  logic signed [39:0] sum_iyy;
  logic [19:0]        sum_mu;

  interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .chan_valid   (chan_valid),
    .chan_last    (chan_last),
    .chan_context (chan_context),
    .chan_count   (chan_count),
    .chan_frac_x  (chan_frac_x),
    .chan_frac_y  (chan_frac_y),
    .chan_row_odd (chan_row_odd),
    .chan_col_odd (chan_col_odd),
    .chan_half    (chan_half),
    .read_data    (read_data),
    .sums_valid   (sums_valid),
    .sums_context (sums_context),
    .sum_sx       (sum_sx),
    .sum_sy       (sum_sy),
    .sum_ixx      (sum_ixx),
    .sum_ixy      (sum_ixy),
    .sum_iyy      (sum_iyy),
    .sum_mu       (sum_mu)
  );

  localparam int LATENCY = 13;

  typedef struct {
    longint      cycle;
    logic [2:0]  context_id;
    logic [39:0] sx;
    logic [39:0] sy;
    logic [39:0] ixx;
    logic [39:0] ixy;
    logic [39:0] iyy;
    logic [19:0] mu;
  } expected_sums_t;

  expected_sums_t expected [$];
  longint         cycle = 0;
  int             errors = 0;
  int             checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic scramble();
    chan_last    = 1'($urandom);
    chan_context = 3'($urandom);
    chan_count   = 16'($urandom);
    chan_frac_x  = 8'($urandom);
    chan_frac_y  = 8'($urandom);
    chan_row_odd = 1'($urandom);
    chan_col_odd = 1'($urandom);
    chan_half    = 1'($urandom);
    for (int word = 0; word < 16; word++) begin
      read_data[32 * word +: 32] = $urandom;
    end
  endtask

  // check every sums pulse against the oldest step
  always @(negedge clk) begin
    if (rst_n && sums_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("cycle %0d: sums_valid without a step", cycle);
      end else begin
        expected_sums_t step;
        step = expected.pop_front();
        checked++;
        if (cycle - step.cycle != 64'(LATENCY) || sums_context !== step.context_id
            || sum_sx !== step.sx || sum_sy !== step.sy || sum_ixx !== step.ixx
            || sum_ixy !== step.ixy || sum_iyy !== step.iyy || sum_mu !== step.mu) begin
          errors++;
          if (errors <= 10) begin
            $display("step %0d: latency %0d context %0d sums %h %h %h %h %h %h", checked, cycle - step.cycle,
                     sums_context, sum_sx, sum_sy, sum_ixx, sum_ixy, sum_iyy, sum_mu);
            $display("  expected latency %0d context %0d sums %h %h %h %h %h %h", LATENCY, step.context_id,
                     step.sx, step.sy, step.ixx, step.ixy, step.iyy, step.mu);
          end
        end
      end
    end
  end

  initial begin
    string          path;
    int             file;
    int             gap;
    int             context_id;
    int             last;
    int             row_odd;
    int             col_odd;
    int             half;
    logic [15:0]    count;
    logic [7:0]     frac_x;
    logic [7:0]     frac_y;
    logic [63:0]    corner [4];
    expected_sums_t step;
    int             channels;
    int             bank;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    chan_valid = 1'b0;
    scramble();
    channels = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    while ($fscanf(file, "%d %d %d %h %h %h %d %d %d %h %h %h %h %h %h %h %h %h %h", gap, context_id, last, count,
                   frac_x, frac_y, row_odd, col_odd, half, corner[0], corner[1], corner[2], corner[3],
                   step.sx, step.sy, step.ixx, step.ixy, step.iyy, step.mu) == 19) begin
      // corner (dr, dc) sits in bank 2 * (r[0] ^ dr) + (c[0] ^ dc) of the channel's half
      scramble();
      chan_valid   = 1'b1;
      chan_last    = 1'(last);
      chan_context = 3'(context_id);
      chan_count   = count;
      chan_frac_x  = frac_x;
      chan_frac_y  = frac_y;
      chan_row_odd = 1'(row_odd);
      chan_col_odd = 1'(col_odd);
      chan_half    = 1'(half);
      for (int index = 0; index < 4; index++) begin
        bank = 2 * ((index >> 1) ^ row_odd) + ((index & 1) ^ col_odd);
        read_data[64 * (2 * bank + half) +: 64] = corner[index];
      end
      if (last != 0) begin
        step.cycle      = cycle;
        step.context_id = 3'(context_id);
        expected.push_back(step);
      end
      channels++;
      @(negedge clk);

      chan_valid = 1'b0;
      scramble();
      repeat (gap - 1) @(negedge clk);
    end
    $fclose(file);

    repeat (LATENCY + 4) @(negedge clk);
    if (channels == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("%0d steps without sums", expected.size());
    end
    if (errors != 0) begin
      $fatal(1, "FAIL interpolator: %0d errors in %0d steps", errors, checked);
    end
    $display("PASS interpolator: %0d channels, %0d steps", channels, checked);
    $finish;
  end

endmodule
