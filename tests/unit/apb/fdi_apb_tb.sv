`timescale 1ns/1ps

module fdi_apb_tb;

  // SETTINGS
  logic phases_set = 1'b0;
  string test;
  int seed;
  int seed_state;
  int errors;
  int checks;
  realtime clk_phase;
  realtime pclk_phase;
  int event_permille;
  int done_permille;
  int map_latency_max;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic core_rst_n;
  logic apb_rst_n;

  // APB
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // HANDSHAKE
  logic req;
  logic [9:0] req_addr;
  logic [31:0] req_wdata;
  logic req_write;
  logic req_sync;
  logic ack;
  logic ack_sync;
  logic [31:0] rsp_rdata;
  logic rsp_err;
  logic core_ready;
  logic core_ready_sync;

  // CORE SIDE
  logic cadence_error;
  logic saturation;
  logic [3:0] conflict;
  logic [3:0] overflow;
  logic done_valid;
  logic [7:0] done_tag;
  logic map_wr_req;
  logic [5:0] map_wr_index;
  logic [6:0] map_wr_data;
  logic map_wr_done;
  logic [5:0] map_rd_index;
  logic [6:0] map_rd_data;
  logic enable;
  logic [3:0] stream_enable;
  logic [4:0] offset0;
  logic [4:0] offset1;
  logic [4:0] offset2;
  logic [4:0] offset3;

  // UNITS
  fdi_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  fdi_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (1'b0),
    .rst_sync_n (apb_rst_n)
  );

  fdi_apb u_apb (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (1'b0),
    .apb_psel        (psel),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .req             (req),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_write       (req_write),
    .ack_sync        (ack_sync),
    .core_ready_sync (core_ready_sync),
    .rsp_rdata       (rsp_rdata),
    .rsp_err         (rsp_err)
  );

  fdi_cdc_bridge u_bridge (
    .clk             (clk),
    .pclk            (pclk),
    .req             (req),
    .req_sync        (req_sync),
    .ack             (ack),
    .ack_sync        (ack_sync),
    .core_ready      (core_ready),
    .core_ready_sync (core_ready_sync)
  );

  fdi_regs u_regs (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .req_sync      (req_sync),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .ack           (ack),
    .rsp_rdata     (rsp_rdata),
    .rsp_err       (rsp_err),
    .core_ready    (core_ready),
    .cadence_error (cadence_error),
    .saturation    (saturation),
    .conflict      (conflict),
    .overflow      (overflow),
    .done_valid    (done_valid),
    .done_tag      (done_tag),
    .map_wr_req    (map_wr_req),
    .map_wr_index  (map_wr_index),
    .map_wr_data   (map_wr_data),
    .map_wr_done   (map_wr_done),
    .map_rd_index  (map_rd_index),
    .map_rd_data   (map_rd_data),
    .enable        (enable),
    .stream_enable (stream_enable),
    .offset0       (offset0),
    .offset1       (offset1),
    .offset2       (offset2),
    .offset3       (offset3)
  );

  // FAILURES
  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at %0t ps: %s", $time, text);
    end
  endfunction

  function automatic void expect_true(logic condition, string text);
    checks++;
    if (condition !== 1'b1) begin
      fail(text);
    end
  endfunction

  // ROUTER MAP PORT
  logic [6:0] map_flops [64];
  logic map_busy;
  int map_count;
  int map_target;
  int map_applied;
  int map_latency_seen;

  assign map_rd_data = map_flops[map_rd_index];

  always @(posedge clk) begin
    int count;
    int target;
    map_wr_done <= 1'b0;
    if (!core_rst_n) begin
      for (int k = 0; k < 64; k++) begin
        map_flops[k] <= 7'd0;
      end
      map_busy <= 1'b0;
    end else if (map_wr_req && !map_wr_done) begin
      count = map_busy ? map_count + 1 : 1;
      target = map_busy ? map_target : 1 + $urandom_range(map_latency_max - 1, 0);
      if (count >= target) begin
        map_wr_done <= 1'b1;
        map_flops[map_wr_index] <= map_wr_data;
        map_busy <= 1'b0;
        map_applied++;
        map_latency_seen = count > map_latency_seen ? count : map_latency_seen;
      end else begin
        map_busy <= 1'b1;
        map_count <= count;
        map_target <= target;
      end
    end
  end

  // EVENT SOURCES
  // The sources change 50 ps after the falling clk edge, so a task that
  // sets a force at that edge reaches the following rising edge.
  logic [6:0] event_force;
  logic [3:0] conflict_force;
  logic frame_force;
  logic [7:0] frame_force_tag;
  logic [6:0] event_drive;

  always @(negedge clk) begin
    #0.05;
    event_drive = event_force;
    for (int b = 0; b < 7; b++) begin
      if ($urandom_range(999, 0) < event_permille) begin
        event_drive[b] = 1'b1;
      end
    end
    cadence_error = event_drive[0];
    saturation = event_drive[1];
    conflict = conflict_force | (event_drive[2] ? 4'd1 << $urandom_range(3, 0) : 4'd0);
    overflow = event_drive[6:3];
    done_valid = frame_force || $urandom_range(999, 0) < done_permille;
    done_tag = frame_force ? frame_force_tag : 8'($urandom());
  end

  // MODEL OF THE REGISTER FILE
  logic m_enable;
  logic [3:0] m_stream;
  logic [4:0] m_offset [4];
  logic [6:0] m_status;
  logic [7:0] m_frame;
  logic m_frame_valid;
  logic [31:0] e_rdata;
  logic e_err;
  int response_count;
  int perform_count;
  logic token;
  int replays;

  function automatic logic tb_is_map(logic [9:0] address);
    return address[9:6] == 4'h1;
  endfunction

  function automatic logic tb_error(logic [9:0] address, logic write, logic [31:0] data);
    if (!(address <= 10'd7 || tb_is_map(address))) begin
      return 1'b1;
    end
    if (write && (address == 10'd2 || address == 10'd3)) begin
      return 1'b1;
    end
    if (write && address >= 10'd4 && address <= 10'd7 && data[4:0] > 5'd30) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] tb_map_word(logic [6:0] entry);
    return {23'd0, entry[6], 2'd0, entry[5:0]};
  endfunction

  function automatic logic [31:0] tb_read(logic [9:0] address);
    case (address)
      10'd0: return {24'd0, m_stream, 3'd0, m_enable};
      10'd1: return {24'd0, m_status[6:3], 1'b0, m_status[2:0]};
      10'd2: return {23'd0, m_frame_valid, m_frame};
      10'd3: return 32'h440;
      10'd4: return {27'd0, m_offset[0]};
      10'd5: return {27'd0, m_offset[1]};
      10'd6: return {27'd0, m_offset[2]};
      10'd7: return {27'd0, m_offset[3]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void model_reset();
    m_enable = 1'b0;
    m_stream = 4'd0;
    for (int s = 0; s < 4; s++) begin
      m_offset[s] = 5'd0;
    end
    m_status = 7'd0;
    m_frame = 8'd0;
    m_frame_valid = 1'b0;
  endfunction

  // A request rise arms one access. The core must never take a second one
  // from the same request.
  always @(posedge req) begin
    token = 1'b1;
  end

  // CORE SIDE MONITOR
  logic c_valid;
  logic c_core_rst_n;
  logic c_req_sync;
  logic c_ack;
  logic c_map_wr_req;
  logic c_map_wr_done;
  logic [9:0] c_addr;
  logic [31:0] c_wdata;
  logic c_write;
  logic [6:0] c_events;
  logic c_done_valid;
  logic [7:0] c_done_tag;
  logic [31:0] c_rsp_rdata;
  logic c_rsp_err;

  // Checks start once the core reset has reached the gated flops, which
  // takes the first few clk edges from a random start.
  int reset_edges = 0;

  always @(posedge clk) begin
    if (!core_rst_n && reset_edges < 3) begin
      reset_edges <= reset_edges + 1;
    end
    c_valid <= reset_edges >= 3;
    c_core_rst_n <= core_rst_n;
    c_req_sync <= req_sync;
    c_ack <= ack;
    c_map_wr_req <= map_wr_req;
    c_map_wr_done <= map_wr_done;
    c_addr <= req_addr;
    c_wdata <= req_wdata;
    c_write <= req_write;
    c_events <= {overflow, |conflict, saturation, cadence_error};
    c_done_valid <= done_valid;
    c_done_tag <= done_tag;
    c_rsp_rdata <= rsp_rdata;
    c_rsp_err <= rsp_err;
  end

  always @(negedge clk) begin
    logic ack_rose;
    logic ack_fell;
    logic map_rose;
    logic [6:0] clear;
    if (c_valid === 1'b1) begin
      ack_rose = ack && !c_ack;
      ack_fell = !ack && c_ack;
      map_rose = map_wr_req && !c_map_wr_req;
      clear = 7'd0;

      // no unknown control level once the reset has acted
      expect_true((^{ack, map_wr_req, core_ready, enable, stream_enable, offset0, offset1, offset2, offset3}) !== 1'bx, "unknown core control output");

      // handshake rules
      if (c_core_rst_n) begin
        expect_true(!ack_rose || c_req_sync || c_map_wr_req || (tb_is_map(c_addr) && !c_write), "ack rose without a request");
        expect_true(!ack_fell || !c_req_sync, "ack fell while the request was high");
        expect_true(!(ack && c_ack) || (rsp_rdata == c_rsp_rdata && rsp_err == c_rsp_err), "response changed while ack was high");
        expect_true(!(c_map_wr_done && map_wr_req), "map request held after map_wr_done");
      end

      if (!c_core_rst_n) begin
        model_reset();
        expect_true(!ack && !map_wr_req, "ack or map request not cleared by the core reset");
      end else begin

        // one access per request
        if (map_rose || (ack_rose && !c_map_wr_req)) begin
          perform_count++;
          if (token !== 1'b1) begin
            replays++;
            fail("the core took an access without a new request");
          end
          token = 1'b0;
        end

        // map write request
        if (map_rose) begin
          expect_true(tb_is_map(c_addr) && c_write, "map request for an access that is not a map write");
          expect_true(map_wr_index == c_addr[5:0], "map write index");
          expect_true(map_wr_data == {c_wdata[8], c_wdata[5:0]}, "map write data");
        end

        // response
        if (ack_rose) begin
          if (c_map_wr_req) begin
            e_err = 1'b0;
            e_rdata = 32'd0;
          end else if (tb_is_map(c_addr)) begin
            expect_true(!c_write, "map write acknowledged without a map request");
            e_err = 1'b0;
            e_rdata = tb_map_word(map_flops[c_addr[5:0]]);
          end else begin
            e_err = tb_error(c_addr, c_write, c_wdata);
            e_rdata = (e_err || c_write) ? 32'd0 : tb_read(c_addr);
            if (!e_err && c_write) begin
              if (c_addr == 10'd0) begin
                m_enable = c_wdata[0];
                m_stream = c_wdata[7:4];
              end
              if (c_addr == 10'd1) begin
                clear = {c_wdata[7:4], c_wdata[2:0]};
              end
              if (c_addr >= 10'd4 && c_addr <= 10'd7) begin
                m_offset[c_addr[1:0]] = c_wdata[4:0];
              end
            end
          end
          response_count++;
          expect_true(rsp_rdata == e_rdata && rsp_err == e_err, $sformatf("core response %h/%0d, expected %h/%0d for address %h", rsp_rdata, rsp_err, e_rdata, e_err, c_addr));
        end

        // status and frame
        m_status = (m_status & ~clear) | c_events;
        if (c_done_valid) begin
          m_frame = c_done_tag;
          m_frame_valid = 1'b1;
        end
      end

      // configuration outputs
      expect_true(enable == m_enable && stream_enable == m_stream, "CTRL outputs differ from the model");
      expect_true(offset0 == m_offset[0] && offset1 == m_offset[1] && offset2 == m_offset[2] && offset3 == m_offset[3], "offset outputs differ from the model");
    end
  end

  // APB SIDE MONITOR
  logic p_valid;
  logic p_req;
  logic p_ack_sync;
  logic p_core_ready_sync;
  logic [9:0] p_req_addr;
  logic [31:0] p_req_wdata;
  logic p_req_write;
  logic p_pready;
  logic s_pready;
  logic s_pslverr;
  logic [31:0] s_prdata;

  always @(posedge pclk) begin
    p_valid <= apb_rst_n === 1'b1;
    p_req <= req;
    p_ack_sync <= ack_sync;
    p_core_ready_sync <= core_ready_sync;
    p_req_addr <= req_addr;
    p_req_wdata <= req_wdata;
    p_req_write <= req_write;
    p_pready <= pready;
    s_pready <= pready;
    s_pslverr <= pslverr;
    s_prdata <= prdata;
  end

  always @(negedge pclk) begin
    if (p_valid === 1'b1 && apb_rst_n) begin
      expect_true((^{req, pready, pslverr, ack_sync, core_ready_sync}) !== 1'bx, "unknown APB control output");
      expect_true(!(req && !p_req) || (!p_ack_sync && p_core_ready_sync), "request raised before the acknowledge was seen low");
      expect_true(!(req && p_req) || (req_addr == p_req_addr && req_wdata == p_req_wdata && req_write == p_req_write), "request data changed while req was high");
      expect_true(!(pready && p_pready), "pready high for two cycles");
    end
  end

  always @(pready or apb_rst_n) begin
    #0.001;
    if (apb_rst_n === 1'b0 && pready === 1'b1) begin
      fail("pready high while the APB side is in reset");
    end
  end

  // APB MASTER
  logic apb_cut;
  realtime setup_time;
  event setup_event;
  int last_cycles;
  logic last_err;
  logic [31:0] last_rdata;
  logic last_cut;

  // The master is reset with presetn, which ends any transfer at once.
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
    apb_cut = 1'b1;
  end

  task automatic pclk_align();
    @(posedge pclk);
    #1;
  endtask

  // Called 1 ns after a pclk edge, and returns 1 ns after the closing edge.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int start_count;
    int cycles;
    start_count = response_count;
    apb_cut = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    cycles = 0;
    last_cut = 1'b0;
    last_err = 1'b0;
    last_rdata = 32'd0;
    @(posedge pclk);
    setup_time = $realtime;
    -> setup_event;
    cycles = 1;
    #1;
    if (apb_cut) begin
      last_cut = 1'b1;
    end else begin
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        cycles++;
        #1;
        if (apb_cut) begin
          last_cut = 1'b1;
          break;
        end
        if (s_pready) begin
          last_err = s_pslverr;
          last_rdata = s_prdata;
          break;
        end
        if (cycles > 40) begin
          fail($sformatf("transfer to %h did not complete", address));
          break;
        end
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    last_cycles = cycles;
    if (!last_cut) begin
      checks++;
      if (last_err && last_rdata != 32'd0) begin
        fail("an error transfer returned data");
      end
      if (!last_err && response_count == start_count) begin
        fail("transfer completed without a core response");
      end
      if (!last_err && (e_err || last_rdata != e_rdata)) begin
        fail($sformatf("transfer to %h returned %h, core answered %h/%0d", address, last_rdata, e_rdata, e_err));
      end
    end
  endtask

  // Transfer with the expected error and, for reads, the expected data.
  task automatic apb_check(input logic write, input logic [11:0] address, input logic [31:0] data, input logic error, input logic [31:0] expected);
    apb_transfer(write, address, data);
    expect_true(!last_cut, "transfer cut without a reset");
    expect_true(last_err == error, $sformatf("pslverr %0d for %s %h, expected %0d", last_err, write ? "write" : "read", address, error));
    if (!write) begin
      expect_true(last_rdata == expected, $sformatf("read %h returned %h, expected %h", address, last_rdata, expected));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_check(1'b1, address, data, tb_error(address[11:2], 1'b1, data), 32'd0);
  endtask

  task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected);
    apb_check(1'b0, address, 32'd0, tb_error(address[11:2], 1'b0, 32'd0), expected);
  endtask

  task automatic idle_pclk(input int cycles);
    repeat (cycles) begin
      @(posedge pclk);
    end
    #1;
  endtask

  // RESETS
  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!(rst_n && presetn && apb_rst_n && core_ready_sync) && guard < 1000) begin
      @(posedge pclk);
      guard++;
    end
    expect_true(guard < 1000, "the block did not leave reset");
    idle_pclk(2);
  endtask

  task automatic pulse_core_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input realtime length);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  // DIRECTED TESTS
  task automatic test_registers();
    logic [31:0] value;
    logic [6:0] entry [64];

    $display("registers: reset values");
    apb_read_check(12'h000, 32'd0);
    apb_read_check(12'h004, 32'd0);
    apb_read_check(12'h008, 32'd0);
    apb_read_check(12'h00C, 32'h440);
    for (int s = 0; s < 4; s++) begin
      apb_read_check(12'h010 + 12'(4 * s), 32'd0);
    end
    for (int k = 0; k < 64; k++) begin
      apb_read_check(12'h100 + 12'(4 * k), 32'd0);
    end

    $display("registers: CTRL");
    apb_write(12'h000, 32'hFFFF_FFFF);
    apb_read_check(12'h000, 32'h0000_00F1);
    expect_true(enable && stream_enable == 4'hF, "CTRL outputs after writing ones");
    apb_write(12'h000, 32'h0000_0050);
    apb_read_check(12'h000, 32'h0000_0050);
    apb_write(12'h000, 32'h0000_0000);
    apb_read_check(12'h000, 32'h0000_0000);

    $display("registers: OFFSET0 to OFFSET3");
    for (int s = 0; s < 4; s++) begin
      for (int v = 0; v <= 30; v++) begin
        apb_write(12'h010 + 12'(4 * s), 32'(v) | 32'hFFFF_FFE0);
        apb_read_check(12'h010 + 12'(4 * s), 32'(v));
      end
      apb_check(1'b1, 12'h010 + 12'(4 * s), 32'd31, 1'b1, 32'd0);
      apb_read_check(12'h010 + 12'(4 * s), 32'd30);
      apb_check(1'b1, 12'h010 + 12'(4 * s), 32'h0000_00FF, 1'b1, 32'd0);
      apb_read_check(12'h010 + 12'(4 * s), 32'd30);
      apb_write(12'h010 + 12'(4 * s), 32'(7 * s + 1));
    end
    apb_read_check(12'h010, 32'd1);
    apb_read_check(12'h014, 32'd8);
    apb_read_check(12'h018, 32'd15);
    apb_read_check(12'h01C, 32'd22);
    expect_true(offset0 == 5'd1 && offset1 == 5'd8 && offset2 == 5'd15 && offset3 == 5'd22, "offset outputs");

    $display("registers: MAP0 to MAP63");
    for (int k = 0; k < 64; k++) begin
      value = $urandom();
      entry[k] = {value[8], value[5:0]};
      apb_write(12'h100 + 12'(4 * k), value);
    end
    for (int k = 0; k < 64; k++) begin
      apb_read_check(12'h100 + 12'(4 * k), tb_map_word(entry[k]));
    end
    apb_write(12'h1FC, 32'hFFFF_FFFF);
    apb_read_check(12'h1FC, 32'h0000_013F);
    apb_write(12'h100, 32'h0000_0000);
    apb_read_check(12'h100, 32'h0000_0000);

    $display("registers: address errors");
    apb_check(1'b1, 12'h008, 32'h1FF, 1'b1, 32'd0);
    apb_check(1'b1, 12'h00C, 32'h0, 1'b1, 32'd0);
    apb_read_check(12'h00C, 32'h440);
    for (int k = 0; k < 10; k++) begin
      logic [11:0] address;
      case (k)
        0: address = 12'h020;
        1: address = 12'h024;
        2: address = 12'h0FC;
        3: address = 12'h040;
        4: address = 12'h200;
        5: address = 12'h2FC;
        6: address = 12'h400;
        7: address = 12'h800;
        8: address = 12'hFFC;
        default: address = 12'h0E0;
      endcase
      apb_check(1'b0, address, 32'd0, 1'b1, 32'd0);
      apb_check(1'b1, address, 32'hFFFF_FFFF, 1'b1, 32'd0);
    end
    apb_read_check(12'h000, 32'd0);

    $display("registers: byte address bits ignored");
    apb_write(12'h013, 32'd5);
    apb_read_check(12'h011, 32'd5);
    apb_read_check(12'h010, 32'd5);
    apb_read_check(12'h00F, 32'h440);
  endtask

  // Returns at the falling clk edge before the edge that performs the next
  // access, or one cycle earlier.
  task automatic wait_perform(input logic early);
    int guard;
    guard = 0;
    @(negedge clk);
    while (!(early ? !u_bridge.u_req.stage1_n && !req_sync && !ack : u_regs.perform) && guard < 200) begin
      @(negedge clk);
      guard++;
    end
    expect_true(guard < 200, "no access reached the core");
  endtask

  task automatic test_status();
    $display("status: events and W1C");
    event_permille = 0;
    apb_write(12'h004, 32'hFF);
    apb_read_check(12'h004, 32'd0);
    for (int b = 0; b < 7; b++) begin
      @(negedge clk);
      event_force = 7'd1 << b;
      @(negedge clk);
      event_force = 7'd0;
      pclk_align();
      apb_read_check(12'h004, b < 3 ? 32'd1 << b : 32'd1 << (b + 1));
      apb_write(12'h004, 32'hFF);
      apb_read_check(12'h004, 32'd0);
    end
    for (int s = 0; s < 4; s++) begin
      @(negedge clk);
      conflict_force = 4'd1 << s;
      @(negedge clk);
      conflict_force = 4'd0;
      pclk_align();
      apb_read_check(12'h004, 32'd4);
      apb_write(12'h004, 32'h4);
    end
    @(negedge clk);
    event_force = 7'h7F;
    @(negedge clk);
    event_force = 7'd0;
    pclk_align();
    apb_read_check(12'h004, 32'hF7);
    apb_write(12'h004, 32'h0000_0015);
    apb_read_check(12'h004, 32'hE2);
    apb_write(12'h004, 32'h0000_0008);
    apb_read_check(12'h004, 32'hE2);
    apb_write(12'h004, 32'hFFFF_FFFF);
    apb_read_check(12'h004, 32'd0);

    $display("status: event in the cycle of the clearing write");
    @(negedge clk);
    event_force = 7'h01;
    @(negedge clk);
    event_force = 7'd0;
    pclk_align();
    fork
      apb_write(12'h004, 32'h1);
      begin
        wait_perform(1'b0);
        event_force = 7'h01;
        @(negedge clk);
        event_force = 7'd0;
      end
    join
    apb_read_check(12'h004, 32'h1);

    $display("status: event in the cycle before the clearing write");
    fork
      apb_write(12'h004, 32'h1);
      begin
        wait_perform(1'b1);
        event_force = 7'h01;
        @(negedge clk);
        event_force = 7'd0;
      end
    join
    apb_read_check(12'h004, 32'h0);
  endtask

  task automatic test_frame();
    $display("frame: done_valid and done_tag");
    done_permille = 0;
    idle_pclk(1);
    apb_read_check(12'h008, 32'd0);
    @(negedge clk);
    frame_force = 1'b1;
    frame_force_tag = 8'hA5;
    @(negedge clk);
    frame_force = 1'b0;
    pclk_align();
    apb_read_check(12'h008, 32'h1A5);
    @(negedge clk);
    frame_force = 1'b1;
    frame_force_tag = 8'h3C;
    @(negedge clk);
    frame_force = 1'b0;
    pclk_align();
    apb_read_check(12'h008, 32'h13C);
  endtask

  task automatic test_timing();
    int histogram [16];
    $display("timing: pclk cycles per transfer");
    idle_pclk(2);
    apb_read_check(12'h00C, 32'h440);
    expect_true(last_cycles == 5, $sformatf("register read took %0d pclk cycles", last_cycles));
    apb_read_check(12'h00C, 32'h440);
    expect_true(last_cycles == 6, $sformatf("back-to-back register read took %0d pclk cycles", last_cycles));
    idle_pclk(3);
    apb_write(12'h010, 32'd3);
    expect_true(last_cycles == 5, $sformatf("register write took %0d pclk cycles", last_cycles));
    idle_pclk(3);
    apb_check(1'b0, 12'h020, 32'd0, 1'b1, 32'd0);
    expect_true(last_cycles == 5, $sformatf("error read took %0d pclk cycles", last_cycles));
    idle_pclk(3);
    apb_read_check(12'h104, tb_map_word(map_flops[1]));
    expect_true(last_cycles == 5, $sformatf("map read took %0d pclk cycles", last_cycles));
    for (int k = 0; k < 16; k++) begin
      histogram[k] = 0;
    end
    for (int k = 0; k < 40; k++) begin
      idle_pclk(3);
      map_latency_max = 16;
      apb_write(12'h100 + 12'(4 * (k % 64)), 32'h100 | 32'(k));
      histogram[last_cycles < 16 ? last_cycles : 15]++;
      expect_true(last_cycles == 5 || last_cycles == 6, $sformatf("map write took %0d pclk cycles", last_cycles));
    end
    $display("timing: register access 5, back to back 6, map write 5 (%0d times) or 6 (%0d times) pclk cycles, worst map latency %0d clk cycles", histogram[5], histogram[6], map_latency_seen);
  endtask

  // Core reset window: the first pclk edge that samples apb_psel in an
  // access is the n-th pclk edge after rst_n rises.
  task automatic test_core_reset_window();
    int normal [8];
    int refused [8];
    realtime release_time;
    $display("core reset: first access after rst_n");
    for (int n = 1; n <= 6; n++) begin
      normal[n] = 0;
      refused[n] = 0;
    end
    for (int trial = 0; trial < 30; trial++) begin
      for (int n = 1; n <= 6; n++) begin
        wait_ready();
        rst_n = 1'b0;
        #(40.0 + 0.001 * $urandom_range(9000, 500));
        @(posedge pclk);
        #(0.5 + 0.001 * $urandom_range(9000, 0));
        rst_n = 1'b1;
        release_time = $realtime;
        if (n > 1) begin
          repeat (n - 1) begin
            @(posedge pclk);
          end
        end
        #0.1;
        apb_transfer(1'b0, 12'h00C, 32'd0);
        expect_true(!last_cut, "core reset window transfer cut");
        if (last_err) begin
          refused[n]++;
        end else begin
          normal[n]++;
          expect_true(last_rdata == 32'h440, "ID read after the core reset");
        end
        if (n <= 2) begin
          expect_true(last_err, $sformatf("access at pclk edge %0d after rst_n completed without pslverr", n));
          expect_true(last_cycles == 2, $sformatf("refused access took %0d pclk cycles", last_cycles));
        end
        if (n >= 4) begin
          expect_true(!last_err, $sformatf("access at pclk edge %0d after rst_n completed with pslverr", n));
        end
        #1;
      end
    end
    for (int n = 1; n <= 6; n++) begin
      $display("core reset: apb_psel first sampled at pclk edge %0d after rst_n rises: %0d normal, %0d pslverr", n, normal[n], refused[n]);
    end
  endtask

  // APB reset window: an access starts in the first pclk cycle after
  // presetn rises.
  task automatic test_apb_reset_window();
    $display("apb reset: first access after presetn");
    for (int trial = 0; trial < 20; trial++) begin
      wait_ready();
      presetn = 1'b0;
      #(40.0 + 0.001 * $urandom_range(9000, 0));
      @(posedge pclk);
      #(0.5 + 0.001 * $urandom_range(8000, 0));
      presetn = 1'b1;
      @(posedge pclk);
      #1;
      apb_read_check(12'h00C, 32'h440);
      expect_true(last_cycles == 6, $sformatf("access in the first cycle after presetn took %0d pclk cycles", last_cycles));
    end
    $display("apb reset: setup in the first pclk cycle after presetn completes after %0d pclk cycles", last_cycles);
  endtask

  // RESET SWEEP
  // Each reset, at its minimum length of 40 ns, is applied at every
  // nanosecond (every clk cycle) of a transfer from the first pclk edge
  // that samples apb_psel.
  // Outcome of the cut transfer: n normal, e pslverr, c cut by the APB reset
  string outcome;

  task automatic cut_one(input int kind, input int access, input realtime delay, input int value_step);
    logic [11:0] address;
    logic write;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] third_value;
    logic [31:0] read_value;
    logic [6:0] old_entry;
    logic [6:0] new_entry;
    logic [6:0] third_entry;
    int index;

    index = value_step % 64;
    case (access)
      0: address = 12'h014;
      1: address = 12'h004;
      2: address = 12'h100 + 12'(4 * index);
      default: address = 12'h100 + 12'(4 * index);
    endcase
    write = access == 0 || access == 2;
    if (access == 0) begin
      old_value = {27'd0, m_offset[1]};
      new_value = 32'((old_value + 1 + value_step % 7) % 31);
      third_value = 32'((new_value + 1 + value_step % 5) % 31);
      if (third_value == old_value) begin
        third_value = 32'((third_value + 1) % 31);
      end
    end else begin
      old_entry = map_flops[index];
      new_entry = old_entry + 7'd37;
      third_entry = new_entry + 7'd19;
      if (third_entry == old_entry) begin
        third_entry = third_entry + 7'd1;
      end
      old_value = tb_map_word(old_entry);
      new_value = tb_map_word(new_entry);
      third_value = tb_map_word(third_entry);
    end
    data = new_value;

    pclk_align();
    fork
      apb_transfer(write, address, data);
      begin
        @(setup_event);
        #(delay);
        fork
          if (kind == 0 || kind == 2) begin
            pulse_core_reset(40.0);
          end
          if (kind == 1 || kind == 2) begin
            pulse_apb_reset(40.0);
          end
        join
      end
    join
    outcome = last_cut ? "c" : (last_err ? "e" : "n");
    wait_ready();

    if (write) begin
      apb_transfer(1'b0, address, 32'd0);
      expect_true(!last_cut && !last_err, "read back after the cut");
      read_value = last_rdata;
      if (kind == 1) begin
        expect_true(read_value == old_value || read_value == new_value, $sformatf("cut write left %h, old %h, new %h", read_value, old_value, new_value));
      end else begin
        expect_true(read_value == 32'd0, $sformatf("core reset left %h", read_value));
      end
      apb_transfer(1'b1, address, third_value);
      expect_true(!last_cut && !last_err, "write after the cut");
      idle_pclk(30);
      apb_transfer(1'b0, address, 32'd0);
      expect_true(last_rdata == third_value, $sformatf("cut write replayed: read %h after writing %h", last_rdata, third_value));
    end else begin
      apb_transfer(1'b0, address, 32'd0);
      expect_true(!last_cut && !last_err, "read after the cut");
    end
  endtask

  task automatic test_cut(input int kind);
    int step;
    string names [3];
    string access_names [4];
    names[0] = "core";
    names[1] = "apb";
    names[2] = "both";
    access_names[0] = "an OFFSET1 write";
    access_names[1] = "a STATUS read  ";
    access_names[2] = "a MAP write    ";
    access_names[3] = "a MAP read     ";
    step = 0;
    for (int access = 0; access < 4; access++) begin
      string outcomes;
      outcomes = "";
      for (int d = 0; d < 70; d++) begin
        cut_one(kind, access, realtime'(d) + 0.001 * $urandom_range(999, 0), step);
        outcomes = {outcomes, outcome};
        step++;
      end
      $display("cut: %s reset from 0 to 69 ns after the first pclk edge that samples apb_psel in %s: %s", names[kind], access_names[access], outcomes);
    end
    $display("cut: %0d scenarios, %0d accesses taken by the core, %0d map writes applied", step, perform_count, map_applied);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random(input int count);
    int cuts;
    cuts = 0;
    event_permille = 20;
    done_permille = 60;
    fork
      begin
        for (int k = 0; k < count; k++) begin
          logic [11:0] address;
          int pick;
          pick = $urandom_range(9, 0);
          case (pick)
            0, 1, 2: address = 12'h100 + 12'(4 * $urandom_range(63, 0));
            3: address = 12'(4 * $urandom_range(1023, 0));
            default: address = 12'(4 * $urandom_range(7, 0));
          endcase
          if (!presetn) begin
            wait (presetn);
            pclk_align();
          end
          apb_transfer($urandom_range(1, 0) == 1, address, $urandom_range(3, 0) == 0 ? $urandom() : 32'($urandom_range(40, 0)));
          if (last_cut) begin
            cuts++;
            wait_ready();
          end
          idle_pclk($urandom_range(2, 0));
        end
      end
      begin
        repeat (count / 8) begin
          #(realtime'($urandom_range(2000, 20)));
          case ($urandom_range(2, 0))
            0: pulse_core_reset(40.0 + $urandom_range(60, 0));
            1: pulse_apb_reset(40.0 + $urandom_range(60, 0));
            default: begin
              fork
                pulse_core_reset(40.0 + $urandom_range(60, 0));
                begin
                  #(realtime'($urandom_range(30, 0)));
                  pulse_apb_reset(40.0 + $urandom_range(60, 0));
                end
              join
            end
          endcase
        end
      end
    join
    event_permille = 0;
    done_permille = 0;
    $display("random: %0d transfers, %0d cut by an APB reset, %0d taken by the core", count, cuts, perform_count);
  endtask

  // MAIN
  initial begin
    errors = 0;
    checks = 0;
    c_valid = 1'b0;
    p_valid = 1'b0;
    response_count = 0;
    perform_count = 0;
    replays = 0;
    map_applied = 0;
    map_latency_seen = 0;
    token = 1'b0;
    event_force = 7'd0;
    conflict_force = 4'd0;
    frame_force = 1'b0;
    frame_force_tag = 8'd0;
    event_permille = 0;
    done_permille = 0;
    map_latency_max = 16;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    apb_cut = 1'b0;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    model_reset();
    if (!$value$plusargs("test=%s", test)) begin
      test = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_state = seed;
    void'($urandom(seed_state));
    clk_phase = 0.001 * $urandom_range(999, 0);
    pclk_phase = 0.001 * $urandom_range(9999, 0);
    $display("apb unit bench: test %s, seed %0d, clk phase %0.3f ns, pclk phase %0.3f ns", test, seed, clk_phase, pclk_phase);
    phases_set = 1'b1;
    #(60.0);
    rst_n = 1'b1;
    #(0.001 * $urandom_range(20000, 0));
    presetn = 1'b1;
    wait_ready();
    if (test == "directed") begin
      test_registers();
      test_status();
      test_frame();
      test_timing();
      test_core_reset_window();
      test_apb_reset_window();
    end else if (test == "cut_core") begin
      test_cut(0);
    end else if (test == "cut_apb") begin
      test_cut(1);
    end else if (test == "cut_both") begin
      test_cut(2);
    end else if (test == "random") begin
      test_random(3000);
    end else begin
      fail($sformatf("unknown test %s", test));
    end
    idle_pclk(20);
    $display("apb unit bench: %0d checks, %0d errors, %0d replays", checks, errors, replays);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // CLOCK GENERATORS

  initial begin
    wait (phases_set);
    #(clk_phase);
    forever begin
      #0.5 clk = !clk;
    end
  end

  initial begin
    wait (phases_set);
    #(pclk_phase);
    forever begin
      #5 pclk = !pclk;
    end
  end

  // WATCHDOG
  initial begin
    #(20ms);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
