`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam realtime SHIFT_HALF = 5.0;       // 100 MHz on clk and pclk
  localparam int MARGIN = 16;                 // pattern bits beyond the longest chain

  // PORTS
  logic               clk;
  logic               rst_n;
  logic               pclk;
  logic               presetn;
  logic [3:0]         sub_ready;
  wire  [3:0]         sub_valid;
  wire  [3:0]         sub_last;
  wire  [3:0][55:0]   sub_data;
  wire  [3:0][7:0]    sub_tag;
  wire  [319:0]       tx_out;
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
    .conv_valid  (1'b0),
    .conv_data   (64'd0),
    .tx_in       (320'd0),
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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAINS
  // The driver gives each chain's flop count. SDFH has only QN, so a chain
  // inverts once per flop.
  int   length [CHAINS];
  logic invert [CHAINS];
  int   longest;
  int   half;                                 // bits of each pattern part
  int   walking_at [CHAINS];

  task automatic read_chains();
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    half = (longest + MARGIN + 3) / 4 * 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      walking_at[chain] = half + half / 2 + 3 * chain;
    end
  endtask

  // PATTERN
  // Each chain gets 0011 repeated, in a phase of its own, then a single one
  // at a place of its own, so that crossed chains are told apart.
  function automatic logic pattern(input int chain, input int bit_index);
    if (bit_index < 0) return 1'b0;
    if (bit_index < half) return ((bit_index + chain) % 4) >= 2;
    return bit_index == walking_at[chain];
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #SHIFT_HALF clk = ~clk;
  end

  always @(*) pclk = clk;

  // SHIFT
  // At each falling edge the outputs are read and the next bit is driven,
  // so sample u holds input bit u minus the chain length.
  int misses [CHAINS];
  int first_miss [CHAINS];
  int checked [CHAINS];

  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    sub_ready = 4'h0;
    scan_in = '0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses[chain] = 0;
      first_miss[chain] = -1;
      checked[chain] = 0;
    end
    for (int sample = 0; sample <= longest + 2 * half; sample++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic expected;
        bit_index = sample - length[chain];
        if (bit_index >= 0 && bit_index < 2 * half) begin
          expected = pattern(chain, bit_index) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (misses[chain] == 0) begin
              $display("FAIL chain %0d: sample %0d is %b, expected %b (input bit %0d)", chain, sample, scan_out[chain], expected, bit_index);
              first_miss[chain] = sample;
            end
            misses[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, sample);
      end
    end
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits back %0s", chain, length[chain], checked[chain], invert[chain] ? "inverted" : "true");
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong from sample %0d", chain, length[chain], misses[chain], checked[chain], first_miss[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN_FLUSH PASS %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, longest + 2 * half + 1);
    end else begin
      $display("SCAN_FLUSH FAIL %0d chains", failed);
    end
  endtask

endmodule
