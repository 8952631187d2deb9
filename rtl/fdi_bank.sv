// Buffers, written-half record, read controller and stream output of one subcarrier.
module fdi_bank (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Lane broadcast
  input  logic         bc_start,
  input  logic [7:0]   bc_tag,
  input  logic [111:0] bc_data,
  input  logic [23:0]  bc_select,     // select registers of the two write ports
  input  logic         done_valid,
  input  logic [7:0]   done_tag,

  // Configuration
  input  logic         stream_enable,
  input  logic [4:0]   offset,

  // Stream
  input  logic         sub_ready,
  output logic         sub_valid,
  output logic [55:0]  sub_data,
  output logic [7:0]   sub_tag,
  output logic         sub_last,

  output logic         conflict,
  output logic         overflow
);

  localparam int CREDITS = 5;

  // WRITE PORTS
  logic        write_enable [2];
  logic [6:0]  write_address [2];
  logic [63:0] write_data [2];
  logic [63:0] write_mask [2];
  logic [1:0]  port_conflict;

  for (genvar sram = 0; sram < 2; sram++) begin : write_port
    fdi_bank_port u_port (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .slot           (bc_tag[4:0]),
      .bc_data        (bc_data),
      .select         (bc_select[12*sram +: 12]),
      .wen            (write_enable[sram]),
      .waddr          (write_address[sram]),
      .wdata          (write_data[sram]),
      .wmask          (write_mask[sram]),
      .conflict       (port_conflict[sram])
    );
  end

  assign conflict = |port_conflict;

  // SRAMS
  logic [1:0]  read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data [2];
  logic [55:0] capture [2];

  for (genvar sram = 0; sram < 2; sram++) begin : bank_sram
    logic write_clock;
    logic read_clock;

    // The SRAM clocks run only in cycles that access it. No flop behind them
    // takes the reset.
    fdi_clock_gate u_write_gate (
      .clk     (clk),
      .enable  (write_enable[sram]),
      .scan_en (scan_en),
      .gclk    (write_clock)
    );

    fdi_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (read_enable[sram]),
      .scan_en (scan_en),
      .gclk    (read_clock)
    );

    fdi_sram_2p u_sram (
      .rclk  (read_clock),
      .ren   (read_enable[sram]),
      .raddr (read_address),
      .rdata (read_data[sram]),
      .wclk  (write_clock),
      .wen   (write_enable[sram]),
      .waddr (write_address[sram]),
      .wdata (write_data[sram]),
      .wmask (write_mask[sram])
    );

    // Capture straight from the macro pins
    always_ff @(posedge clk) begin
      capture[sram] <= read_data[sram][55:0];
    end
  end

  // WRITTEN-HALF RECORD
  // Bit p of slot n says that position p of the frame in slot n was written.
  // The record follows the SRAM writes, one edge after the bank write
  // register, and is read one edge after the read is issued. The last read
  // of a lost frame then still sees its bits at the edge that clears them.
  logic [15:0] record [32];
  logic        clear;
  logic [4:0]  clear_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= bc_start;
    end
  end

  always_ff @(posedge clk) begin
    clear_slot <= bc_tag[4:0];
  end

  for (genvar slot = 0; slot < 32; slot++) begin : record_slot
    logic [15:0] set;

    always_comb begin
      set = '0;
      for (int sram = 0; sram < 2; sram++) begin
        for (int word = 0; word < 4; word++) begin
          if (write_enable[sram] && write_address[sram] == {5'(slot), 2'(word)}) begin
            set[4*word+2*sram] = write_mask[sram][0];
            set[4*word+2*sram+1] = write_mask[sram][28];
          end
        end
      end
    end

    // A register of its own for each slot, because synthesis turns an array
    // into a memory and names its bits differently in each netlist. Not reset:
    // a slot is cleared when its frame reaches the router, and only frames
    // that completed after a stream's enable are read.
    logic [15:0] bits;

    always_ff @(posedge clk) begin
      if (clear && clear_slot == 5'(slot)) begin
        bits <= set;
      end else begin
        bits <= bits | set;
      end
    end

    assign record[slot] = bits;
  end

  // READ CONTROLLER CLOCK
  logic control_enable;
  logic control_clock;
  logic running;

  assign control_enable = stream_enable | running | (|read_enable) | ~core_rst_n;

  fdi_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  // READ CONTROLLER
  logic       in_frame;
  logic [7:0] frame;
  logic [2:0] word;
  logic [7:0] newest;
  logic [4:0] offset_register;
  logic [2:0] credits;

  logic [7:0] newest_now;
  logic [7:0] candidate;
  logic       candidate_valid;
  logic [7:0] age_done;
  logic [7:0] age_held;
  logic       present_done;
  logic       present_held;
  logic       present;
  logic       lost;
  logic       credit;
  logic       starting;
  logic       issue;
  logic [2:0] issue_word;

  // W moves at the edge that performs the last write of a frame
  assign newest_now = done_valid ? done_tag : newest;

  // Before the first frame, the candidate is the frame that completes now
  assign candidate = running ? frame : done_tag;
  assign candidate_valid = running | (stream_enable & done_valid);

  // Present once (W - m) read as signed is at least the offset. Before the
  // first frame W - m is zero.
  assign age_done = done_tag - frame;
  assign age_held = newest - frame;
  assign present_done = ~age_done[7] & (age_done[6:0] >= 7'(offset_register));
  assign present_held = ~age_held[7] & (age_held[6:0] >= 7'(offset_register));
  assign present = running ? (done_valid ? present_done : present_held) : (offset_register == 5'd0);

  // Frame m + 32 reaching the router rewrites slot m
  assign lost = running & bc_start & (bc_tag == frame + 8'd32);

  assign credit = credits < 3'(CREDITS);
  assign starting = candidate_valid & ~in_frame & stream_enable & present;
  assign issue = (starting | in_frame) & credit & ~lost;
  assign issue_word = in_frame ? word : 3'd0;

  always_ff @(posedge control_clock) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      in_frame <= 1'b0;
      read_enable <= '0;
    end else begin
      if (!running) begin
        running <= stream_enable & done_valid;
      end else if (!in_frame && !stream_enable) begin
        running <= 1'b0;
      end
      if (lost) begin
        in_frame <= 1'b0;
      end else if (issue) begin
        in_frame <= issue_word != 3'd7;
      end
      read_enable[0] <= issue & ~issue_word[0];
      read_enable[1] <= issue & issue_word[0];
    end
  end

  // The stream goes on with n - 31 after a loss, which is m + 1
  always_ff @(posedge control_clock) begin
    if (lost) begin
      frame <= frame + 8'd1;
    end else if (issue && issue_word == 3'd7) begin
      frame <= candidate + 8'd1;
    end else begin
      frame <= candidate;
    end
    if (issue) begin
      word <= issue_word + 3'd1;
    end
    newest <= newest_now;
  end

  // Ungated, so that the offset is current when the stream is enabled
  always_ff @(posedge clk) begin
    offset_register <= offset;
  end

  // ISSUE REGISTER
  logic [7:0] read_tag;
  logic [2:0] read_word;

  always_ff @(posedge control_clock) begin
    read_address <= {candidate[4:0], issue_word[2:1]};
    read_tag <= candidate;
    read_word <= issue_word;
  end

  // READ PIPELINE
  logic       macro_valid;
  logic [7:0] macro_tag;
  logic [2:0] macro_word;
  logic [1:0] macro_halves;
  logic       capture_valid;
  logic       capture_sram;
  logic [7:0] capture_tag;
  logic       capture_last;
  logic [1:0] capture_halves;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      macro_valid <= |read_enable;
      capture_valid <= macro_valid;
      overflow <= lost;
    end
  end

  // Halves of the word being read, from the record of its slot
  logic [1:0] slot_halves [32];

  for (genvar slot = 0; slot < 32; slot++) begin : record_read
    assign slot_halves[slot] = record[slot][2*macro_word +: 2];
  end

  assign macro_halves = slot_halves[macro_tag[4:0]];

  always_ff @(posedge clk) begin
    macro_tag <= read_tag;
    macro_word <= read_word;
    capture_sram <= macro_word[0];
    capture_tag <= macro_tag;
    capture_last <= macro_word == 3'd7;
    capture_halves <= macro_halves;
  end

  // HALF ZEROING AND SRAM SELECT
  logic [55:0] selected;
  logic [64:0] arriving;

  assign selected = capture_sram ? capture[1] : capture[0];
  assign arriving[27:0] = capture_halves[0] ? selected[27:0] : 28'd0;
  assign arriving[55:28] = capture_halves[1] ? selected[55:28] : 28'd0;
  assign arriving[63:56] = capture_tag;
  assign arriving[64] = capture_last;

  // OUTPUT BUFFER
  // Credits count the words issued and not yet taken, so the four entries
  // behind the port register never overflow. Every arriving word is written
  // to the free entry, which keeps sub_ready off the entry enables, and only
  // a word that does not go straight to the port register keeps it.
  logic [64:0] store [4];
  logic [1:0]  store_read;
  logic [1:0]  store_write;
  logic [2:0]  store_count;
  logic        head_free;
  logic        store_ready;
  logic        from_store;
  logic        bypass;
  logic        push;
  logic        pop;

  assign head_free = ~sub_valid | sub_ready;
  assign store_ready = store_count != 3'd0;
  assign from_store = head_free & store_ready;
  assign bypass = head_free & ~store_ready & capture_valid;
  assign push = capture_valid & ~bypass;
  assign pop = sub_valid & sub_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sub_valid <= 1'b0;
      store_read <= '0;
      store_write <= '0;
      store_count <= '0;
      credits <= '0;
    end else begin
      if (head_free) begin
        sub_valid <= store_ready | capture_valid;
      end
      if (from_store) begin
        store_read <= store_read + 2'd1;
      end
      if (push) begin
        store_write <= store_write + 2'd1;
      end
      store_count <= store_count + 3'(push) - 3'(from_store);
      credits <= credits + 3'(issue) - 3'(pop);
    end
  end

  // The last flag is a control output, so unlike the data it is reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sub_last <= 1'b0;
    end else if (from_store) begin
      sub_last <= store[store_read][64];
    end else if (bypass) begin
      sub_last <= arriving[64];
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      {sub_tag, sub_data} <= store[store_read][63:0];
    end else if (bypass) begin
      {sub_tag, sub_data} <= arriving[63:0];
    end
    if (capture_valid) begin
      store[store_write] <= arriving;
    end
  end

endmodule
