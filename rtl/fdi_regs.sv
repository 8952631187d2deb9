// Core register file that answers the APB handshake on clk.
module fdi_regs (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // HANDSHAKE
  input  logic        req_sync,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,
  output logic        core_ready,

  // EVENTS
  input  logic        cadence_error,
  input  logic        saturation,
  input  logic [3:0]  conflict,
  input  logic [3:0]  overflow,
  input  logic        done_valid,
  input  logic [7:0]  done_tag,

  // MAP PORT
  output logic        map_wr_req,
  output logic [5:0]  map_wr_index,
  output logic [6:0]  map_wr_data,      // valid, subcarrier, position
  input  logic        map_wr_done,
  output logic [5:0]  map_rd_index,
  input  logic [6:0]  map_rd_data,

  // CONFIGURATION
  output logic        enable,
  output logic [3:0]  stream_enable,
  output logic [4:0]  offset0,
  output logic [4:0]  offset1,
  output logic [4:0]  offset2,
  output logic [4:0]  offset3
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    MAP_WRITE,
    MAP_READ
  } state_t;

  state_t state;

  logic gclk;
  logic gate_enable;
  logic [10:0] response;
  logic [6:0] status;
  logic [7:0] frame_tag;
  logic frame_valid;

  logic perform;
  logic is_ctrl;
  logic is_status;
  logic is_frame;
  logic is_id;
  logic is_offset;
  logic is_map;
  logic offset_high;
  logic decode_error;
  logic [4:0] offset_read;
  logic [10:0] read_value;
  logic clear_status;
  logic [6:0] status_events;
  logic [6:0] status_clear;

  // CLOCK GATE
  // Status, FRAME and core_ready stay on clk because their events come at any
  // time. Everything else changes only during an access.
  assign gate_enable = !core_rst_n || req_sync || state != IDLE;

  fdi_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // DECODE
  // The request fields come from pclk registers that hold while req is high,
  // so they are read only in the cycle that performs the access.
  assign perform = state == IDLE && req_sync;

  assign is_ctrl = req_addr == 10'h000;
  assign is_status = req_addr == 10'h001;
  assign is_frame = req_addr == 10'h002;
  assign is_id = req_addr == 10'h003;
  assign is_offset = req_addr[9:2] == 8'h01;
  assign is_map = req_addr[9:6] == 4'h1;

  // OFFSET holds 0 to 30, so 31 is the only value above the range.
  assign offset_high = req_wdata[4:0] == 5'd31;

  assign decode_error = !(is_ctrl || is_status || is_frame || is_id || is_offset || is_map)
                     || (req_write && (is_frame || is_id))
                     || (req_write && is_offset && offset_high);

  // READ DATA
  always_comb begin
    case (req_addr[1:0])
      2'd0: offset_read = offset0;
      2'd1: offset_read = offset1;
      2'd2: offset_read = offset2;
      default: offset_read = offset3;
    endcase
  end

  always_comb begin
    read_value = 11'd0;
    if (is_ctrl) begin
      read_value = {3'd0, stream_enable, 3'd0, enable};
    end
    if (is_status) begin
      read_value = {3'd0, status[6:3], 1'b0, status[2:0]};
    end
    if (is_frame) begin
      read_value = {2'd0, frame_valid, frame_tag};
    end
    if (is_id) begin
      read_value = 11'h440;
    end
    if (is_offset) begin
      read_value = {6'd0, offset_read};
    end
  end

  // HANDSHAKE
  // After a reset the state waits in SETTLE until req is seen low, so a
  // request from before the reset is never performed.
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      state <= SETTLE;
      ack <= 1'b0;
      map_wr_req <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        IDLE: begin
          if (req_sync) begin
            if (decode_error || !is_map) begin
              ack <= 1'b1;
              state <= SETTLE;
            end else if (req_write) begin
              map_wr_req <= 1'b1;
              state <= MAP_WRITE;
            end else begin
              state <= MAP_READ;
            end
          end
        end
        MAP_WRITE: begin
          if (map_wr_done) begin
            map_wr_req <= 1'b0;
            ack <= 1'b1;
            state <= SETTLE;
          end
        end
        default: begin
          ack <= 1'b1;
          state <= SETTLE;
        end
      endcase
    end
  end

  // RESPONSE
  // The response changes only while ack is low and holds until the next
  // access.
  always_ff @(posedge gclk) begin
    if (perform && (decode_error || !is_map)) begin
      rsp_err <= decode_error;
      response <= (decode_error || req_write) ? 11'd0 : read_value;
    end
    if (state == MAP_WRITE && map_wr_done) begin
      rsp_err <= 1'b0;
      response <= 11'd0;
    end
    if (state == MAP_READ) begin
      rsp_err <= 1'b0;
      response <= {2'd0, map_rd_data[6], 2'd0, map_rd_data[5:0]};
    end
  end

  assign rsp_rdata = {21'd0, response};

  // MAP ACCESS
  // One index register serves the write and the read port.
  always_ff @(posedge gclk) begin
    if (perform && is_map) begin
      map_wr_index <= req_addr[5:0];
      map_wr_data <= {req_wdata[8], req_wdata[5:0]};
    end
  end

  assign map_rd_index = map_wr_index;

  // CONFIGURATION
  always_ff @(posedge gclk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      stream_enable <= 4'd0;
      offset0 <= 5'd0;
      offset1 <= 5'd0;
      offset2 <= 5'd0;
      offset3 <= 5'd0;
    end else if (perform && req_write && !decode_error) begin
      if (is_ctrl) begin
        enable <= req_wdata[0];
        stream_enable <= req_wdata[7:4];
      end
      if (is_offset && req_addr[1:0] == 2'd0) begin
        offset0 <= req_wdata[4:0];
      end
      if (is_offset && req_addr[1:0] == 2'd1) begin
        offset1 <= req_wdata[4:0];
      end
      if (is_offset && req_addr[1:0] == 2'd2) begin
        offset2 <= req_wdata[4:0];
      end
      if (is_offset && req_addr[1:0] == 2'd3) begin
        offset3 <= req_wdata[4:0];
      end
    end
  end

  // STATUS
  // An event in the cycle of the clearing write wins, because the set is
  // applied after the clear.
  assign clear_status = perform && req_write && is_status;

  assign status_events = {overflow, |conflict, saturation, cadence_error};

  assign status_clear = clear_status ? {req_wdata[7:4], req_wdata[2:0]} : 7'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status <= 7'd0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // FRAME
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_tag <= 8'd0;
      frame_valid <= 1'b0;
    end else if (done_valid) begin
      frame_tag <= done_tag;
      frame_valid <= 1'b1;
    end
  end

  // CORE READY
  // A plain flop gives the pclk synchronizer a clean source.
  always_ff @(posedge clk) begin
    core_ready <= core_rst_n;
  end

endmodule
