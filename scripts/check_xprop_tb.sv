// Runs the RTL through reset, APB accesses and a two-row frame with its drain, and flags unknown control outputs.
`timescale 1ns / 1ps
module check_xprop_tb;

  localparam realtime LINE_HALF = 3.5715ns;
  localparam realtime READOUT_HALF = 5ns;
  localparam realtime APB_HALF = 20ns;
  localparam realtime SCAN_HALF = 20ns;
  localparam realtime RESET_LENGTH = 200ns;   // all three resets together
  localparam realtime CHECK_FROM = 100ns;     // every clock has run during reset by then
  localparam realtime END_TIME = 12us;
  localparam int LATENCY = 24;                // LATENCY register after reset

  logic        clk_line = 1'b0;
  logic        clk_ro = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_line_n = 1'b1;
  logic        rst_ro_n = 1'b1;
  logic        presetn = 1'b1;
  logic [63:0] eoc_data [4];
  logic [3:0]  eoc_valid = '0;
  logic [1:0]  eoc_beat [4];
  logic        frame_sync = 1'b0;
  wire  [8:0]  row_addr;
  wire         row_latch;
  wire  [3:0]  lane_d;
  wire         lane_clk;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  always #(LINE_HALF) clk_line = !clk_line;
  always #(READOUT_HALF) clk_ro = !clk_ro;
  always #(APB_HALF) pclk = !pclk;
  always #(SCAN_HALF) scan_clk = !scan_clk;

  gridiron_zse dut (
    .clk_line     (clk_line),
    .clk_ro       (clk_ro),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_line_n   (rst_line_n),
    .rst_ro_n     (rst_ro_n),
    .presetn      (presetn),
    .eoc_b0_data  (eoc_data[0]),
    .eoc_b1_data  (eoc_data[1]),
    .eoc_b2_data  (eoc_data[2]),
    .eoc_b3_data  (eoc_data[3]),
    .eoc_b0_valid (eoc_valid[0]),
    .eoc_b1_valid (eoc_valid[1]),
    .eoc_b2_valid (eoc_valid[2]),
    .eoc_b3_valid (eoc_valid[3]),
    .eoc_b0_beat  (eoc_beat[0]),
    .eoc_b1_beat  (eoc_beat[1]),
    .eoc_b2_beat  (eoc_beat[2]),
    .eoc_b3_beat  (eoc_beat[3]),
    .frame_sync   (frame_sync),
    .row_addr     (row_addr),
    .row_latch    (row_latch),
    .lane_d       (lane_d),
    .lane_clk     (lane_clk),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .test_mode    (1'b0)
  );

  // RESETS
  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      eoc_data[bank] = '0;
      eoc_beat[bank] = '0;
    end
    #2ns;
    rst_line_n = 1'b0;
    rst_ro_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_line_n = 1'b1;
    rst_ro_n = 1'b1;
    presetn = 1'b1;
  end

  // BEATS
  // Each latched row returns its four beats LATENCY cycles later, with a few hits.
  longint line_cycle = 0;
  longint beat_cycle [$];

  always @(posedge clk_line) begin
    line_cycle <= line_cycle + 1;
    if (row_latch === 1'b1) begin
      beat_cycle.push_back(line_cycle - 1 + LATENCY);
    end
  end

  always @(posedge clk_line) begin
    #1.2ns;
    eoc_valid = '0;
    if (beat_cycle.size() > 0 && line_cycle - 1 >= beat_cycle[0] && line_cycle - 1 <= beat_cycle[0] + 3) begin
      for (int bank = 0; bank < 4; bank++) begin
        eoc_valid[bank] = 1'b1;
        eoc_beat[bank] = 2'(line_cycle - 1 - beat_cycle[0]);
        eoc_data[bank] = {$urandom & $urandom & $urandom, $urandom & $urandom & $urandom};
      end
      if (line_cycle - 1 == beat_cycle[0] + 3) begin
        void'(beat_cycle.pop_front());
      end
    end
  end

  // APB
  int apb_done = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #2ns;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #2ns apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    #2ns;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done++;
  endtask

  task automatic pulse_frame_sync();
    @(posedge clk_line);
    #1.2ns frame_sync = 1'b1;
    @(posedge clk_line);
    #1.2ns frame_sync = 1'b0;
  endtask

  // FRAME
  // Set run before the first sync, since it resets set in revision 0 and
  // clear in revision 1. The sync then starts a frame. Once run is cleared, a
  // second sync ends it after a few rows, and the readout drains it on the
  // lanes.
  int rows_seen = 0;

  always @(posedge clk_line) begin
    if (row_latch === 1'b1) begin
      rows_seen <= rows_seen + 1;
    end
  end

  initial begin
    #400ns;
    apb_access(1'b0, 12'h000, '0);            // ID
    apb_access(1'b0, 12'h004, '0);            // CONTROL, a line request
    apb_access(1'b1, 12'h400, 32'h0000_0100); // MASK 0
    apb_access(1'b0, 12'h400, '0);
    apb_access(1'b1, 12'h004, 32'h0000_00F3); // CONTROL, run set
    pulse_frame_sync();
    wait (rows_seen == 1);
    apb_access(1'b1, 12'h004, 32'h0000_00F2); // CONTROL, run cleared
    pulse_frame_sync();
    apb_access(1'b0, 12'h00C, '0);            // STATUS
    apb_access(1'b1, 12'h010, '0);            // FRAMES_STARTED, cleared
  end

  // DRAIN
  // Bank 0's first header word on lane 0 shows that the frame was read out:
  // 4'hA, bank 0, truncated, and frame number 0.
  logic [31:0] lane_word = '0;
  int headers_seen = 0;

  always @(posedge lane_clk) begin
    lane_word = {lane_word[30:0], lane_d[0]};
    if (lane_word[31:25] == 7'b1010_001 && lane_word[15:0] == 16'h0000) begin
      headers_seen++;
    end
  end

  // CHECK
  // Outputs are sampled every nanosecond once the resets have acted.
  int unknown = 0;
  int samples = 0;
  int ready_samples = 0;
  logic [3:0] lane_ones = '0;
  logic [3:0] lane_zeros = '0;
  bit lane_clock_ran = 1'b0;

  task automatic flag(input string name, input logic [31:0] value);
    if (unknown < 10) begin
      $display("%t: %s is %h", $realtime, name, value);
    end
    unknown++;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    #(CHECK_FROM);
    while ($realtime < END_TIME) begin
      samples++;
      if ($isunknown(row_latch)) flag("row_latch", 32'(row_latch));
      if ($isunknown(row_addr)) flag("row_addr", 32'(row_addr));
      if ($isunknown(lane_d)) flag("lane_d", 32'(lane_d));
      if ($isunknown(lane_clk)) flag("lane_clk", 32'(lane_clk));
      if ($isunknown(apb_pready)) flag("apb_pready", 32'(apb_pready));
      if ($isunknown(apb_pslverr)) flag("apb_pslverr", 32'(apb_pslverr));
      if (apb_pready === 1'b1) begin
        ready_samples++;
        if ($isunknown(apb_prdata)) flag("apb_prdata", apb_prdata);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_d[lane] === 1'b1) lane_ones[lane] = 1'b1;
        if (lane_d[lane] === 1'b0) lane_zeros[lane] = 1'b1;
      end
      if (lane_clk === 1'b1) lane_clock_ran = 1'b1;
      #1ns;
    end

    // ACTIVITY
    // The check says nothing unless each output has moved.
    $display("%0d samples, %0d unknown, %0d rows latched, %0d APB accesses done, %0d bank headers drained",
             samples, unknown, rows_seen, apb_done, headers_seen);
    if (rows_seen < 2 || apb_done < 7 || headers_seen < 1 || !lane_clock_ran || lane_ones !== 4'hF || lane_zeros !== 4'hF) begin
      $display("too little activity to judge");
      unknown++;
    end
    if (unknown != 0)
      $display("XPROP FAIL");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
