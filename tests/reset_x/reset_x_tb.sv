`timescale 1ns/1ps

module reset_x_tb;

  // TIMES IN NS
  localparam realtime CLK_HALF = 0.5;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime RESET_START = 2.0;
  localparam realtime RESET_LENGTH = 40.0;    // minimum of both resets
  localparam realtime TX_START = 60.0;        // tx_in is unknown before this
  localparam realtime SAMPLE_DELAY = 0.25;    // after each clk edge, away from every pclk edge

  // LIMITS
  localparam int APB_WAIT_LIMIT = 64;         // pclk cycles in the access phase
  localparam int SETTLE_PCLK_EDGES = 6;
  localparam int TAIL_CLK_CYCLES = 40;

  // REGISTERS AFTER RESET
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_FRAME = 12'h008;
  localparam logic [11:0] ADDRESS_ID = 12'h00c;
  localparam logic [31:0] ID_VALUE = 32'h0000_0440;

  // PORTS
  logic               clk;
  logic               rst_n;
  logic               pclk;
  logic               presetn;
  logic               conv_valid;
  logic [63:0]        conv_data;
  logic [319:0]       tx_in;
  wire  [319:0]       tx_out;
  logic [3:0]         sub_ready;
  wire  [3:0]         sub_valid;
  wire  [3:0]         sub_last;
  wire  [3:0][55:0]   sub_data;
  wire  [3:0][7:0]    sub_tag;
  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [11:0]        apb_paddr;
  logic [31:0]        apb_pwdata;
  wire  [31:0]        apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  logic               scan_en;
  logic               test_mode;
  logic [15:0]        scan_in;
  wire  [15:0]        scan_out;

  chengde_fdi dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .conv_valid  (conv_valid),
    .conv_data   (conv_data),
    .tx_in       (tx_in),
    .tx_out      (tx_out),
    .sub0_valid  (sub_valid[0]),
    .sub0_ready  (sub_ready[0]),
    .sub0_data   (sub_data[0]),
    .sub0_tag    (sub_tag[0]),
    .sub0_last   (sub_last[0]),
    .sub1_valid  (sub_valid[1]),
    .sub1_ready  (sub_ready[1]),
    .sub1_data   (sub_data[1]),
    .sub1_tag    (sub_tag[1]),
    .sub1_last   (sub_last[1]),
    .sub2_valid  (sub_valid[2]),
    .sub2_ready  (sub_ready[2]),
    .sub2_data   (sub_data[2]),
    .sub2_tag    (sub_tag[2]),
    .sub2_last   (sub_last[2]),
    .sub3_valid  (sub_valid[3]),
    .sub3_ready  (sub_ready[3]),
    .sub3_data   (sub_data[3]),
    .sub3_tag    (sub_tag[3]),
    .sub3_last   (sub_last[3]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // RESETS
  // Both resets start high, so that their fall is an edge for the
  // asynchronously cleared synchronizer flops.
  logic released;

  initial begin
    released = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    #RESET_START;
    rst_n = 1'b0;
    presetn = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
  end

  // QUIET INPUTS
  initial begin
    conv_valid = 1'b0;
    conv_data = '0;
    sub_ready = 4'hf;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // PASS-THROUGH
  // tx_out must equal tx_in of two clk edges before, once both of those
  // edges have seen a known tx_in.
  logic [319:0] tx_expect [2];
  int           tx_edges;

  initial begin
    tx_in = 'x;
    tx_edges = 0;
    #TX_START;
    forever begin
      @(negedge clk);
      for (int word = 0; word < 10; word++) begin
        tx_in[32 * word +: 32] = $urandom;
      end
    end
  end

  always @(posedge clk) begin
    tx_expect[1] <= tx_expect[0];
    tx_expect[0] <= tx_in;
    if (!$isunknown(tx_in)) begin
      tx_edges <= tx_edges + 1;
    end
  end

  // OUTPUT MONITOR
  // The first miss of each item is printed with its time, the rest are
  // counted.
  localparam int ITEM_VALID = 0;             // sub{s}_valid is item s
  localparam int ITEM_LAST = 4;
  localparam int ITEM_DATA = 8;
  localparam int ITEM_PREADY = 12;
  localparam int ITEM_PSLVERR = 13;
  localparam int ITEM_PRDATA = 14;
  localparam int ITEM_SCAN_OUT = 15;
  localparam int ITEM_TX_OUT = 16;
  localparam int ITEM_READ = 17;             // read n is item 17 + n
  localparam int ITEMS = 21;

  int misses [ITEMS];
  int samples;

  function automatic string item_name(input int item);
    if (item < ITEM_LAST) return $sformatf("sub%0d_valid", item - ITEM_VALID);
    if (item < ITEM_DATA) return $sformatf("sub%0d_last", item - ITEM_LAST);
    if (item < ITEM_PREADY) return $sformatf("sub%0d_data", item - ITEM_DATA);
    if (item == ITEM_PREADY) return "apb_pready";
    if (item == ITEM_PSLVERR) return "apb_pslverr";
    if (item == ITEM_PRDATA) return "apb_prdata";
    if (item == ITEM_SCAN_OUT) return "scan_out";
    if (item == ITEM_TX_OUT) return "tx_out";
    return $sformatf("read %0d", item - ITEM_READ);
  endfunction

  task automatic miss(input int item, input string detail);
    if (misses[item] == 0) begin
      $display("FAIL %t: %s %s", $realtime, item_name(item), detail);
    end
    misses[item]++;
  endtask

  always @(posedge clk) begin
    #SAMPLE_DELAY;
    if (released) begin
      samples++;
      for (int s = 0; s < 4; s++) begin
        if ($isunknown(sub_valid[s])) miss(ITEM_VALID + s, $sformatf("is %b", sub_valid[s]));
        if ($isunknown(sub_last[s])) miss(ITEM_LAST + s, $sformatf("is %b", sub_last[s]));
        if (sub_valid[s] === 1'b1 && ($isunknown(sub_data[s]) || $isunknown(sub_tag[s]))) begin
          miss(ITEM_DATA + s, $sformatf("is %h with tag %h while valid", sub_data[s], sub_tag[s]));
        end
      end
      if ($isunknown(apb_pready)) miss(ITEM_PREADY, $sformatf("is %b", apb_pready));
      if ($isunknown(apb_pslverr)) miss(ITEM_PSLVERR, $sformatf("is %b", apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) miss(ITEM_PRDATA, $sformatf("is %h while apb_pready is high", apb_prdata));
      if ($isunknown(scan_out)) miss(ITEM_SCAN_OUT, $sformatf("is %b", scan_out));
      if (tx_edges >= 2 && tx_out !== tx_expect[1]) begin
        miss(ITEM_TX_OUT, $sformatf("is %h, expected %h", tx_out, tx_expect[1]));
      end
    end
  end

  // APB READS
  task automatic apb_read(input int read_index, input logic [11:0] address, input logic [31:0] expected);
    int waited;
    logic [31:0] data;
    logic error;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;

    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    data = apb_prdata;
    error = apb_pslverr;

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    if (waited == APB_WAIT_LIMIT) begin
      miss(ITEM_READ + read_index, $sformatf("of %h got no apb_pready in %0d pclk cycles", address, APB_WAIT_LIMIT));
    end else if ($isunknown(data) || $isunknown(error)) begin
      miss(ITEM_READ + read_index, $sformatf("of %h returned %h with pslverr %b", address, data, error));
    end else if (data !== expected || error !== 1'b0) begin
      miss(ITEM_READ + read_index, $sformatf("of %h returned %h with pslverr %b, reset value %h", address, data, error, expected));
    end else begin
      $display("read %h: %h after %0d wait cycles", address, data, waited);
    end
  endtask

  // RUN
  int failed;

  initial begin
    $timeformat(-9, 2, " ns", 10);
    samples = 0;
    for (int item = 0; item < ITEMS; item++) begin
      misses[item] = 0;
    end
    wait (released);
    repeat (SETTLE_PCLK_EDGES) @(posedge pclk);
    apb_read(0, ADDRESS_CTRL, 32'h0);
    apb_read(1, ADDRESS_STATUS, 32'h0);
    apb_read(2, ADDRESS_FRAME, 32'h0);
    apb_read(3, ADDRESS_ID, ID_VALUE);
    repeat (TAIL_CLK_CYCLES) @(posedge clk);
    #(2 * SAMPLE_DELAY);
    if (tx_edges < 2) miss(ITEM_TX_OUT, "was never checked");
    failed = 0;
    for (int item = 0; item < ITEMS; item++) begin
      if (misses[item] != 0) begin
        $display("FAIL %s: %0d misses in %0d samples", item_name(item), misses[item], samples);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("RESET_X PASS %0d samples from %t", samples, RESET_START + RESET_LENGTH);
    end else begin
      $display("RESET_X FAIL %0d items", failed);
    end
    $finish;
  end

endmodule
