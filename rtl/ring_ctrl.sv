module ring_ctrl (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ring_in,
  input  logic        ring_update,
  output logic        ring_out,
  output logic        alert,
  output logic        engine_reset,
  output logic [2:0]  step_count,
  output logic        table_req_toggle,
  output logic        table_write,
  output logic [11:0] table_addr,
  output logic [63:0] table_wdata,
  input  logic        table_ack_toggle,
  input  logic [63:0] table_rdata,
  input  logic        evt_length_error,
  input  logic        evt_overrun,
  output logic        sensor_start,
  output logic [1:0]  sensor_sel,
  input  logic [9:0]  sensor_code,
  input  logic        sensor_done
);

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd3;
  localparam logic [3:0] OP_TABLE_READ = 4'd4;

  localparam logic [3:0] REG_CONTROL = 4'd0;
  localparam logic [3:0] REG_STEPS = 4'd1;
  localparam logic [3:0] REG_SENSOR_CTRL = 4'd2;
  localparam logic [3:0] REG_SENSOR_DATA = 4'd3;
  localparam logic [3:0] REG_THRESHOLD = 4'd4;
  localparam logic [3:0] REG_STATUS = 4'd5;
  localparam logic [3:0] REG_ALERT_MASK = 4'd6;

  // command fields
  logic [79:0] ring;
  logic [3:0]  operation;
  logic [11:0] address;
  logic [63:0] data;

  assign operation = ring[79:76];
  assign address = ring[75:64];
  assign data = ring[63:0];
  assign ring_out = ring[0];

  // status flags from evt_in_clk
  logic length_error_synced;
  logic overrun_synced;

  sync_2ff u_length_error_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (evt_length_error),
    .q    (length_error_synced)
  );

  sync_2ff u_overrun_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (evt_overrun),
    .q    (overrun_synced)
  );

  // answer toggle from clk
  // the synchronizer is held clear with the engine so that both toggles restart at 0;
  // test mode takes the pad reset alone to keep the clear under scan control
  logic answer_rst_n;
  logic answer_synced;

  assign answer_rst_n = rst_n && (test_mode || !engine_reset);

  sync_2ff u_answer_sync (
    .clk  (ring_clk),
    .rst_n(answer_rst_n),
    .d    (table_ack_toggle),
    .q    (answer_synced)
  );

  // registers
  logic       table_error;
  logic [2:0] alert_mask;
  logic [9:0] threshold;
  logic [9:0] code;
  logic       done;
  logic       done_previous;
  logic [2:0] status;
  logic       pending;
  logic       refuse;

  assign status = {table_error, overrun_synced, length_error_synced};
  assign pending = table_req_toggle != answer_synced;
  assign refuse = engine_reset || pending;

  logic [15:0] register_value;

  always_comb begin
    case (address[3:0])
      REG_CONTROL: register_value = {15'd0, engine_reset};
      REG_STEPS: register_value = {13'd0, step_count};
      REG_SENSOR_CTRL: register_value = {13'd0, sensor_sel, 1'b0};
      REG_SENSOR_DATA: register_value = {done, 5'd0, code};
      REG_THRESHOLD: register_value = {6'd0, threshold};
      REG_STATUS: register_value = {13'd0, status};
      REG_ALERT_MASK: register_value = {13'd0, alert_mask};
      default: register_value = 16'd0;
    endcase
  end

  // response of the commands before this update
  logic        error;
  logic        read_waiting;
  logic [11:0] last_address;
  logic [63:0] last_data;
  logic        update_write;
  logic        engine_reset_write;
  logic        table_command;

  assign update_write = ring_update && (operation == OP_REG_WRITE);
  assign engine_reset_write = update_write && (address[3:0] == REG_CONTROL) && data[0];
  assign table_command = ring_update && ((operation == OP_TABLE_WRITE) || (operation == OP_TABLE_READ));

  // a table read answered in this very cycle has its data only on table_rdata
  logic [63:0] response_data;

  assign response_data = (read_waiting && !pending) ? table_rdata : last_data;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= 80'd0;
    end else if (ring_update) begin
      ring <= {pending, error, 2'b00, last_address, response_data};
    end else begin
      ring <= {ring_in, ring[79:1]};
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= 1'b0;
      read_waiting <= 1'b0;
      last_address <= 12'd0;
      last_data <= 64'd0;
    end else if (engine_reset_write && pending) begin
      error <= 1'b1;
      read_waiting <= 1'b0;
    end else if (ring_update && (operation == OP_REG_READ)) begin
      read_waiting <= 1'b0;
      last_address <= address;
      last_data <= {48'd0, register_value};
    end else if (table_command) begin
      error <= refuse;
      read_waiting <= !refuse && (operation == OP_TABLE_READ);
      last_address <= address;
      last_data <= (operation == OP_TABLE_WRITE) ? data : 64'd0;
    end else if (read_waiting && !pending) begin
      read_waiting <= 1'b0;
      last_data <= table_rdata;
    end
  end

  // table command toggle with held data; the toggle clears on the edge that sets ENGINE_RESET, the edge at which
  // the answer synchronizer's reset takes effect, so that PENDING reads 0 from that edge on
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_req_toggle <= 1'b0;
      table_write <= 1'b0;
      table_addr <= 12'd0;
      table_wdata <= 64'd0;
    end else if (engine_reset || engine_reset_write) begin
      table_req_toggle <= 1'b0;
    end else if (table_command && !refuse) begin
      table_req_toggle <= !table_req_toggle;
      table_write <= operation == OP_TABLE_WRITE;
      table_addr <= address;
      table_wdata <= data;
    end
  end

  // register writes
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_reset <= 1'b0;
      step_count <= 3'd4;
      sensor_sel <= 2'd0;
      sensor_start <= 1'b0;
      threshold <= 10'd1023;
      alert_mask <= 3'd0;
      table_error <= 1'b0;
    end else begin
      sensor_start <= update_write && (address[3:0] == REG_SENSOR_CTRL) && data[0];

      if (update_write) begin
        case (address[3:0])
          REG_CONTROL: engine_reset <= data[0];
          REG_STEPS: step_count <= data[2:0];
          REG_SENSOR_CTRL: sensor_sel <= data[2:1];
          REG_THRESHOLD: threshold <= data[9:0];
          REG_ALERT_MASK: alert_mask <= data[2:0];
          default: ;
        endcase
      end

      // table error clears when the engine reset is applied
      if (engine_reset_write && !engine_reset) begin
        table_error <= 1'b0;
      end else if (table_command && refuse) begin
        table_error <= 1'b1;
      end
    end
  end

  // sensor capture on the rising edge of done; the sensor has no reset and may hold done high through rst_n, so
  // the previous level resets to 1 and only a rise seen after the reset is taken
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_previous <= 1'b1;
      done <= 1'b0;
      code <= 10'd0;
    end else begin
      done_previous <= sensor_done;
      if (sensor_start) begin
        done <= 1'b0;
      end else if (sensor_done && !done_previous) begin
        done <= 1'b1;
        code <= sensor_code;
      end
    end
  end

  // alert
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      alert <= 1'b0;
    end else begin
      alert <= (done && (code >= threshold)) || (|(status & alert_mask));
    end
  end

endmodule
