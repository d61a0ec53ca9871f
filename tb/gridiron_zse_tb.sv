// Self-checking top-level testbench of gridiron_zse, driven by a generated case.
module gridiron_zse_tb;

  // CONSTANTS
  localparam int MAX_PROGRAM  = 8192;
  localparam int MAX_RECORDS  = 256;
  localparam int MAX_ROWS     = 65536;
  localparam int MAX_PATTERNS = 1024;
  localparam int MAX_EXPECT   = 32768;
  localparam int ROWS         = 512;
  localparam int SLOT         = 24;
  localparam int MAX_PRINTS   = 20;
  localparam int SHIFT_CYCLES = 4;

  localparam logic [31:0] IDLE_WORD = 32'hFFFF_FFFE;

  // Every ID read must give the released layers' ID, whatever the case expects
  localparam logic [31:0] RELEASED_ID = 32'h5A5E_0301;

  localparam int OP_END                = 8'h00;
  localparam int OP_WAIT_LINE          = 8'h01;
  localparam int OP_WAIT_NS            = 8'h02;
  localparam int OP_WAIT_ROW           = 8'h03;
  localparam int OP_WAIT_FRAME_END     = 8'h04;
  localparam int OP_START              = 8'h05;
  localparam int OP_WAIT_RECEIVED      = 8'h06;
  localparam int OP_DEADLINE           = 8'h07;
  localparam int OP_WATCHDOG           = 8'h09;
  localparam int OP_NOTE               = 8'h0A;
  localparam int OP_SEED               = 8'h0B;
  localparam int OP_APB_WRITE          = 8'h10;
  localparam int OP_APB_READ           = 8'h11;
  localparam int OP_APB_AIMED_WRITE    = 8'h12;
  localparam int OP_RESET              = 8'h20;
  localparam int OP_RESET_IN_APB       = 8'h21;
  localparam int OP_WAIT_RESET_RELEASE = 8'h22;
  localparam int OP_CLOCK_STOP         = 8'h30;
  localparam int OP_TEST_MODE          = 8'h31;

  localparam int EXPECT_FRAME = 8'h01;
  localparam int EXPECT_WORD  = 8'h02;
  localparam int EXPECT_END   = 8'hFF;
  localparam int FRAME_OPTIONAL   = 1;
  localparam int FRAME_FIGURE     = 2;
  localparam int FRAME_MAY_REPEAT = 4;

  localparam int RECORD_FOLLOWS   = 1;
  localparam int RECORD_LATE_SYNC = 2;
  localparam int RECORD_DOUBLE_SYNC = 4;

  // Outputs are sampled 0.5 ns after their clock edge, inputs change 1.2 ns after it
  localparam realtime SAMPLE = 0.5ns;
  localparam realtime DRIVE  = 1.2ns;

  // CLOCKS
  real line_period_ns;
  real ro_period_ns;
  real pclk_period_ns;
  real scan_period_ns;
  real line_stop_ns;
  real ro_stop_ns;
  real scan_stop_ns;

  logic clk_line;
  logic clk_ro;
  logic pclk;
  logic scan_clk;

  // Test mode parks the functional clocks low and runs scan_clk instead
  logic test_mode;
  bit   functional_hold;
  bit   scan_run;

  initial begin
    line_period_ns  = 7.143;
    ro_period_ns    = 10.0;
    pclk_period_ns  = 40.0;
    scan_period_ns  = 40.0;
    line_stop_ns    = 0.0;
    ro_stop_ns      = 0.0;
    scan_stop_ns    = 0.0;
    test_mode       = 1'b0;
    functional_hold = 1'b0;
    scan_run        = 1'b0;
    if ($value$plusargs("period_ns=%f", line_period_ns)) begin
      $display("clk_line period %0.3f ns", line_period_ns);
    end
  end

  // Half periods are whole picoseconds that add up to the period
  function automatic real high_phase_ns(input real period_ns);
    return $floor(period_ns * 500.0) / 1000.0;
  endfunction

  // Phases are not multiples of each other, so the three clocks drift against each other
  initial begin
    clk_line = 1'b0;
    #(0.37ns);
    forever begin
      clk_line = 1'b1;
      #(high_phase_ns(line_period_ns) * 1.0ns);
      clk_line = 1'b0;
      #((line_period_ns - high_phase_ns(line_period_ns)) * 1.0ns);
      if (line_stop_ns > 0.0) begin
        #(line_stop_ns * 1.0ns);
        line_stop_ns = 0.0;
      end
      wait (!functional_hold);
    end
  end

  initial begin
    clk_ro = 1'b0;
    #(2.719ns);
    forever begin
      clk_ro = 1'b1;
      #(ro_period_ns * 0.5ns);
      clk_ro = 1'b0;
      #(ro_period_ns * 0.5ns);
      if (ro_stop_ns > 0.0) begin
        #(ro_stop_ns * 1.0ns);
        ro_stop_ns = 0.0;
      end
      wait (!functional_hold);
    end
  end

  initial begin
    pclk = 1'b0;
    #(13.29ns);
    forever begin
      pclk = 1'b1;
      #(pclk_period_ns * 0.5ns);
      pclk = 1'b0;
      #(pclk_period_ns * 0.5ns);
      wait (!functional_hold);
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_run);
      scan_clk = 1'b1;
      #(scan_period_ns * 0.5ns);
      scan_clk = 1'b0;
      #(scan_period_ns * 0.5ns);
      if (scan_stop_ns > 0.0) begin
        #(scan_stop_ns * 1.0ns);
        scan_stop_ns = 0.0;
      end
    end
  end

  // Clocks that the block's domains run on, as its clock muxes select them
  logic line_clock;
  logic ro_clock;
  logic apb_clock;

  assign line_clock = test_mode ? scan_clk : clk_line;
  assign ro_clock   = test_mode ? scan_clk : clk_ro;
  assign apb_clock  = test_mode ? scan_clk : pclk;

  function automatic real ro_clock_period_ns();
    return test_mode ? scan_period_ns : ro_period_ns;
  endfunction

  // DESIGN
  logic         rst_line_n;
  logic         rst_ro_n;
  logic         presetn;
  logic [255:0] eoc_data;
  logic [3:0]   eoc_valid;
  logic [7:0]   eoc_beat;
  logic         frame_sync;
  logic [8:0]   row_addr;
  logic         row_latch;
  logic [3:0]   lane_d;
  logic         lane_clk;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;
  logic         scan_en;

  gridiron_zse dut (
    .clk_line     (clk_line),
    .clk_ro       (clk_ro),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_line_n   (rst_line_n),
    .rst_ro_n     (rst_ro_n),
    .presetn      (presetn),
    .eoc_b0_data  (eoc_data[63:0]),
    .eoc_b1_data  (eoc_data[127:64]),
    .eoc_b2_data  (eoc_data[191:128]),
    .eoc_b3_data  (eoc_data[255:192]),
    .eoc_b0_valid (eoc_valid[0]),
    .eoc_b1_valid (eoc_valid[1]),
    .eoc_b2_valid (eoc_valid[2]),
    .eoc_b3_valid (eoc_valid[3]),
    .eoc_b0_beat  (eoc_beat[1:0]),
    .eoc_b1_beat  (eoc_beat[3:2]),
    .eoc_b2_beat  (eoc_beat[5:4]),
    .eoc_b3_beat  (eoc_beat[7:6]),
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
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .test_mode    (test_mode)
  );

  // HELPERS
  // Flags that gate the checks start cleared before any process runs
  bit     line_armed = 1'b0;
  bit     ro_armed   = 1'b0;
  longint line_cycle = 0;
  int     collisions;
  logic [127:0] group_words;
  int     group_count;
  int     misaligned_count;

  zse_tb_eoc_source source (
    .clk_line   (line_clock),
    .enable     (rst_line_n),
    .line_cycle (line_cycle),
    .data       (eoc_data),
    .valid      (eoc_valid),
    .beat       (eoc_beat),
    .collisions (collisions)
  );

  zse_tb_apb_master apb (
    .pclk    (apb_clock),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // The receiver starts with the first release of rst_ro_n, so that nothing before it is judged
  logic receiver_enable;
  assign receiver_enable = rst_ro_n & ro_armed;

  zse_tb_lane_receiver receiver (
    .lane_clk         (lane_clk),
    .lane_d           (lane_d),
    .enable           (receiver_enable),
    .group_words      (group_words),
    .group_count      (group_count),
    .misaligned_count (misaligned_count)
  );

  // RESULT
  int    errors = 0;
  int    checks = 0;
  int    id_reads = 0;
  string first_error;

  function automatic void fail(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= MAX_PRINTS) begin
      $display("ERROR at %0.3f ns: %s", $realtime / 1.0ns, message);
    end
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  // CASE FILES
  string       case_name;
  logic [159:0] program_mem [MAX_PROGRAM];
  logic [127:0] record_mem  [MAX_RECORDS];
  logic [95:0]  row_mem     [MAX_ROWS];
  logic [1023:0] pattern_mem [MAX_PATTERNS];
  logic [95:0]  expect_mem  [MAX_EXPECT];
  logic [31:0]  case_seed;

  // A missing case file ends the run as a failure
  task automatic case_path(input string name, output string path);
    int handle;
    path = {"tests/cases/", case_name, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot read ", path});
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string path;
    if (!$value$plusargs("test=%s", case_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    for (int i = 0; i < MAX_PROGRAM; i++) program_mem[i] = '0;
    for (int i = 0; i < MAX_EXPECT; i++) expect_mem[i] = {8'hFF, 88'd0};
    // Clear the records past the file's end, which $readmemh leaves as they were,
    // so that the last frame has no follower
    for (int i = 0; i < MAX_RECORDS; i++) record_mem[i] = '0;
    case_path("program.hex", path);
    $readmemh(path, program_mem);
    case_path("frames.hex", path);
    $readmemh(path, record_mem);
    case_path("rows.hex", path);
    $readmemh(path, row_mem);
    case_path("patterns.hex", path);
    $readmemh(path, pattern_mem);
    case_path("expect.hex", path);
    $readmemh(path, expect_mem);
    $display("case %s loaded", case_name);
  endtask

  // FRAME RECORDS
  function automatic int record_base(input int f);
    return int'(record_mem[f][127:112]);
  endfunction

  function automatic int record_defined_rows(input int f);
    return int'(record_mem[f][111:96]);
  endfunction

  function automatic int record_sync_row(input int f);
    return int'(record_mem[f][95:80]);
  endfunction

  function automatic int record_sync_offset(input int f);
    return int'($signed(record_mem[f][79:64]));
  endfunction

  function automatic int record_latency(input int f);
    return int'(record_mem[f][63:56]);
  endfunction

  function automatic int record_flags(input int f);
    return int'(record_mem[f][55:48]);
  endfunction

  function automatic bit record_has_sync(input int f);
    return record_sync_row(f) != 16'hFFFF;
  endfunction

  function automatic bit record_late_sync(input int f);
    return record_has_sync(f) && record_sync_row(f) == ROWS - 1 && record_sync_offset(f) > 21;
  endfunction

  function automatic int record_rows(input int f);
    if (!record_has_sync(f) || record_late_sync(f)) begin
      return ROWS;
    end
    return record_sync_row(f) + 1;
  endfunction

  // ROW DATA
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] row_seed(input int f, input int row);
    logic [31:0] value;
    value = case_seed ^ (32'(f) * 32'h9E37_79B1) ^ (32'(row) * 32'h85EB_CA77);
    if (value == 0) value = 32'd1;
    for (int i = 0; i < 4; i++) value = xorshift(value);
    return value;
  endfunction

  function automatic void row_content(input int f, input int row, output logic [1023:0] bits,
                                      output logic [15:0] faults);
    logic [95:0] descriptor;
    logic [3:0]  kind;
    logic [31:0] value;
    bits   = '0;
    faults = '0;
    if (row >= record_defined_rows(f)) begin
      return;
    end
    descriptor = row_mem[record_base(f) + row];
    kind       = descriptor[63:60];
    faults     = descriptor[59:44];
    if (kind[0]) begin
      bits = pattern_mem[descriptor[43:32]];
    end
    if (kind[1]) begin
      value = row_seed(f, row);
      for (int bank = 0; bank < 4; bank++) begin
        logic [7:0] density;
        logic [7:0] first_column;      // random hits start at this bank column
        density       = descriptor[8*bank +: 8];
        first_column  = descriptor[64 + 8*bank +: 8];
        for (int word = 0; word < 64; word++) begin
          value = xorshift(value);
          for (int part = 0; part < 4; part++) begin
            if (value[8*part +: 8] < density && 4*word + part >= int'(first_column)) begin
              bits[256*bank + 4*word + part] = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  // ROW SEQUENCER CHECKS
  // A row_latch is expected in exactly one cycle, or in none.
  longint row_cycle   [MAX_RECORDS][ROWS];
  real    row_ns      [MAX_RECORDS][ROWS];
  bit     row_seen    [MAX_RECORDS][ROWS];
  bit     record_started [MAX_RECORDS];
  bit     record_ended   [MAX_RECORDS];
  longint record_end_cycle [MAX_RECORDS];

  longint expect_latch_cycle;
  int     expect_record;
  int     expect_row;
  longint sync_cycle [2];
  int     latched_row_addr;
  bit     latched_any;
  event   line_observed;

  function automatic void clear_line_expectations();
    expect_latch_cycle = -1;
    expect_record      = -1;
    expect_row         = -1;
    sync_cycle[0]      = -1;
    sync_cycle[1]      = -1;
    latched_any        = 1'b0;
  endfunction

  function automatic void schedule_sync(input longint cycle);
    if (sync_cycle[0] < 0) begin
      sync_cycle[0] = cycle;
    end else if (sync_cycle[1] < 0) begin
      sync_cycle[1] = cycle;
    end else begin
      fail("more than two frame_sync pulses pending");
    end
  endfunction

  // frame_sync driver
  always @(posedge line_clock) begin
    #(DRIVE);
    frame_sync <= 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (sync_cycle[i] == line_cycle) begin
        frame_sync    <= 1'b1;
        sync_cycle[i] = -1;
      end
    end
  end

  function automatic void row_latched(input int f, input int row, input longint cycle);
    logic [1023:0] bits;
    logic [15:0]   faults;
    int            last;
    int            offset;
    row_cycle[f][row] = cycle;
    row_ns[f][row]    = $realtime / 1.0ns - SAMPLE / 1.0ns;
    row_seen[f][row]  = 1'b1;
    if (row == 0) begin
      record_started[f] = 1'b1;
    end
    row_content(f, row, bits, faults);
    source.launch(cycle, record_latency(f), bits, faults);
    last = record_rows(f) - 1;

    // frame_sync of this frame, in its row's slot
    // frame_sync of this frame, in its row's slot, with a second pulse in the same window
    // for a record that asks for it
    if (record_has_sync(f)) begin
      offset = record_sync_offset(f);
      if (offset < 0 && record_sync_row(f) == row + 1) begin
        schedule_sync(cycle + SLOT + offset);
      end
      if (offset >= 0 && record_sync_row(f) == row) begin
        schedule_sync(cycle + offset);
      end
      if ((record_flags(f) & RECORD_DOUBLE_SYNC) != 0 && record_sync_row(f) == row) begin
        schedule_sync(cycle + 21);
      end
    end

    // next row_latch
    if (row < last) begin
      expect_latch_cycle = cycle + SLOT;
      expect_record      = f;
      expect_row         = row + 1;
    end else begin
      record_ended[f]     = 1'b1;
      record_end_cycle[f] = cycle + SLOT;
      if (f + 1 < MAX_RECORDS && (record_flags(f + 1) & RECORD_FOLLOWS) != 0) begin
        expect_record = f + 1;
        expect_row    = 0;
        if (record_late_sync(f)) begin
          expect_latch_cycle = cycle + record_sync_offset(f) + 3;
        end else begin
          expect_latch_cycle = cycle + SLOT;
        end
      end else begin
        expect_latch_cycle = -1;
        expect_record      = -1;
        expect_row         = -1;
      end
    end
  endfunction

  function automatic void observe_line();
    bit expected_now;
    if (!line_armed) begin
      return;
    end
    if (!rst_line_n) begin
      if (row_latch !== 1'b0 || row_addr !== 9'd0) begin
        fail($sformatf("row_latch %b row_addr %0d while rst_line_n is asserted", row_latch,
                       row_addr));
      end
      return;
    end
    expected_now = (line_cycle == expect_latch_cycle);
    if (row_latch === 1'b1) begin
      if (!expected_now) begin
        fail($sformatf("unexpected row_latch (row_addr %0d) in cycle %0d, expected cycle %0d",
                       row_addr, line_cycle, expect_latch_cycle));
        expect_latch_cycle = -1;
        return;
      end
      if (row_addr !== 9'(expect_row)) begin
        fail($sformatf("row_addr %0d at row_latch, expected %0d (frame record %0d)",
                       row_addr, expect_row, expect_record));
      end else begin
        pass_check();
      end
      latched_row_addr = expect_row;
      latched_any      = 1'b1;
      row_latched(expect_record, expect_row, line_cycle);
      return;
    end
    if (row_latch !== 1'b0) begin
      fail("row_latch unknown");
    end
    if (line_cycle == expect_latch_cycle) begin
      fail($sformatf("missing row_latch of row %0d (frame record %0d) in cycle %0d",
                     expect_row, expect_record, line_cycle));
      expect_latch_cycle = -1;
    end
    if (!latched_any && row_addr !== 9'd0) begin
      fail($sformatf("row_addr %0d before the first row_latch after reset", row_addr));
    end
    if (latched_any && row_addr !== 9'(latched_row_addr)) begin
      fail($sformatf("row_addr changed to %0d between row_latch pulses (row %0d)",
                     row_addr, latched_row_addr));
      latched_row_addr = row_addr;
    end
  endfunction

  initial begin
    line_cycle = 0;
    forever begin
      @(posedge line_clock);
      line_cycle++;
      #(SAMPLE);
      observe_line();
      ->line_observed;
    end
  end

  always @(negedge rst_line_n) begin
    clear_line_expectations();
  end

  // RESETS
  int resets_pending;

  task automatic pulse_reset(input int which, input real length_ns);
    case (which)
      0: rst_line_n = 1'b0;
      1: rst_ro_n = 1'b0;
      default: presetn = 1'b0;
    endcase
    #(length_ns * 1.0ns);
    case (which)
      0: begin
        rst_line_n = 1'b1;
        line_armed = 1'b1;
      end
      1: begin
        rst_ro_n = 1'b1;
        ro_armed = 1'b1;
      end
      default: presetn = 1'b1;
    endcase
    resets_pending--;
  endtask

  // Resets count as pending from the command on, so that a wait for their release
  // cannot pass before they were asserted.
  function automatic void count_resets(input int which);
    if (which & 1) resets_pending++;
    if (which & 2) resets_pending++;
    if (which & 4) resets_pending++;
  endfunction

  task automatic apply_resets(input int which, input real line_ns, input real ro_ns,
                              input real apb_ns, input real phase_ns);
    #(phase_ns * 1.0ns);
    fork
      if (which & 1) pulse_reset(0, line_ns);
      if (which & 2) pulse_reset(1, ro_ns);
      if (which & 4) pulse_reset(2, apb_ns);
    join_none
  endtask

  task automatic wait_reset_release();
    while (resets_pending > 0) begin
      @(rst_line_n or rst_ro_n or presetn);
    end
  endtask

  // Reset checks: lanes quiet during rst_ro_n, pready low during presetn.
  // Output checks start once each domain has left its first reset.
  real ro_reset_since_ns;
  real apb_reset_since_ns;

  always @(negedge rst_ro_n) ro_reset_since_ns = $realtime / 1.0ns;
  always @(negedge presetn) apb_reset_since_ns = $realtime / 1.0ns;

  always @(posedge ro_clock) begin
    #(SAMPLE);
    if (!rst_ro_n && $realtime / 1.0ns > ro_reset_since_ns + ro_clock_period_ns() + 1.0) begin
      if (lane_d !== 4'b0000) begin
        fail($sformatf("lane_d %b during rst_ro_n", lane_d));
      end
    end
  end

  // LANE CLOCK GATE
  // lane_clk pulses with the readout clock from the third or fourth edge after
  // rst_ro_n rises, from the first in test mode, and at every edge while
  // scan_en is set. The gate takes its enable while the clock is low, so no
  // pulse follows a low phase in which rst_ro_n was asserted.
  int  ro_edges_released  = 0;
  int  ro_edges_unsure    = 0;
  real ro_reset_change_ns = -1.0;
  int  lane_clock_edges   = 0;
  int  lane_shift_edges   = 0;

  always @(rst_ro_n) begin
    ro_reset_change_ns = $realtime / 1.0ns;
    if (!rst_ro_n) begin
      ro_edges_released = 0;
    end
  end

  always @(posedge ro_clock) begin
    real edge_ns;
    bit  must_pulse;
    bit  may_pulse;
    edge_ns = $realtime / 1.0ns;
    if (rst_ro_n === 1'b1 && ro_edges_released < 8) begin
      ro_edges_released++;
    end
    if (scan_en) begin
      must_pulse = 1'b1;
      may_pulse  = 1'b1;
    end else if (test_mode) begin
      must_pulse = (ro_edges_released >= 1);
      may_pulse  = must_pulse;
    end else begin
      must_pulse = (ro_edges_released >= 4);
      may_pulse  = (ro_edges_released >= 3);
    end
    #(SAMPLE);
    // A reset edge in the same instant as the clock edge may count either way
    if (distance_ns(ro_reset_change_ns, edge_ns) < 0.001) begin
      ro_edges_unsure = 5;
    end else if (ro_edges_unsure > 0) begin
      ro_edges_unsure--;
    end
    if (ro_armed && ro_edges_unsure == 0) begin
      if (must_pulse && lane_clk !== 1'b1 && scan_en) begin
        fail("lane_clk missed a readout clock edge with scan_en set");
      end else if (must_pulse && lane_clk !== 1'b1) begin
        fail($sformatf("lane_clk missed readout clock edge %0d after rst_ro_n rose",
                       ro_edges_released));
      end else if (!may_pulse && lane_clk !== 1'b0 && ro_edges_released == 0) begin
        fail("lane_clk pulsed during rst_ro_n");
      end else if (!may_pulse && lane_clk !== 1'b0) begin
        fail($sformatf("lane_clk pulsed at readout clock edge %0d after rst_ro_n rose",
                       ro_edges_released));
      end else begin
        lane_clock_edges++;
        if (scan_en) begin
          lane_shift_edges++;
        end
      end
    end
  end

  always @(posedge apb_clock) begin
    #(SAMPLE);
    if (!presetn && $realtime / 1.0ns > apb_reset_since_ns + 1.0) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail("apb_pready or apb_pslverr high during presetn");
      end
    end
  end

  // LANE CHECKER
  int  expect_pointer;      // FRAME entry of the next frame to come
  int  word_pointer;        // next WORD entry inside the frame on the lanes
  int  words_left;
  bit  in_frame;
  bit  frame_new_mask_seen;
  bit  dynamic_optional [MAX_EXPECT];
  real last_lane_activity_ns;
  real frame_first_bit_ns;
  real drain_max_ns;
  int  drain_frames;
  int  frames_received;
  real mask_write_start_ns;
  real mask_write_end_ns;
  int  aimed_record;        // row that must keep the old mask, and its frame record
  int  aimed_row;

  function automatic int entry_kind(input int index);
    return int'(expect_mem[index][95:88]);
  endfunction

  function automatic int entry_flags(input int index);
    return int'(expect_mem[index][87:80]);
  endfunction

  function automatic int entry_aux(input int index);
    return int'(expect_mem[index][79:64]);
  endfunction

  function automatic logic [31:0] entry_main(input int index);
    return expect_mem[index][63:32];
  endfunction

  function automatic logic [31:0] entry_alternative(input int index);
    return expect_mem[index][31:0];
  endfunction

  function automatic int next_frame_entry(input int index);
    return index + 1 + int'(entry_main(index));
  endfunction

  function automatic bit entry_optional(input int index);
    return (entry_flags(index) & FRAME_OPTIONAL) != 0 || dynamic_optional[index];
  endfunction

  function automatic void check_word(input logic [31:0] word, input int lane);
    int entry;
    int row;
    int record;
    real beats_first;
    real beats_last;
    bit is_main;
    bit is_new;
    entry = word_pointer;
    if (words_left <= 0) begin
      if (word !== IDLE_WORD) begin
        fail($sformatf("lane %0d pads frame number %0d with %08h instead of the idle word",
                       lane, entry_alternative(expect_pointer), word));
      end else begin
        pass_check();
      end
      return;
    end
    words_left--;
    word_pointer++;
    row = entry_aux(entry);
    is_main = (word === entry_main(entry));
    if (row == 16'hFFFF) begin
      if (!is_main) begin
        fail($sformatf("frame number %0d word %0d on lane %0d: got %08h expected %08h",
                       entry_alternative(expect_pointer), entry - expect_pointer - 1, lane, word,
                       entry_main(entry)));
      end else begin
        pass_check();
      end
      return;
    end

    // Word of a row whose mask may have changed while it arrived
    is_new = (word === entry_alternative(entry));
    record = entry_aux(expect_pointer);
    beats_first = row_ns[record][row] + record_latency(record) * line_period_ns;
    beats_last  = beats_first + 4.0 * line_period_ns;
    if (!is_main && !is_new) begin
      fail($sformatf("row %0d word %08h matches neither mask (%08h, %08h)", row, word,
                     entry_main(entry), entry_alternative(entry)));
    end else if (record == aimed_record && row == aimed_row) begin
      if (!is_main) begin
        fail($sformatf("row %0d shows the new mask, though the write reached the line side %s",
                       row, "inside its beat window"));
      end else begin
        pass_check();
      end
    end else if (is_new && !is_main) begin
      if (beats_last < mask_write_start_ns) begin
        fail($sformatf("row %0d arrived before the mask write and shows the new mask", row));
      end
      frame_new_mask_seen = 1'b1;
      pass_check();
    end else if (is_main && !is_new) begin
      if (beats_first > mask_write_end_ns) begin
        fail($sformatf("row %0d arrived after the mask write and shows the old mask", row));
      end
      if (frame_new_mask_seen) begin
        fail($sformatf("row %0d shows the old mask after a row with the new one", row));
      end
      pass_check();
    end
  endfunction

  function automatic void finish_frame();
    real drain;
    in_frame = 1'b0;
    frames_received++;
    if ((entry_flags(expect_pointer) & FRAME_FIGURE) != 0) begin
      drain = (receiver.group_first_bit_ns + 32.0 * ro_period_ns) - frame_first_bit_ns;
      drain_frames++;
      if (drain > drain_max_ns) begin
        drain_max_ns = drain;
      end
    end
    $display("frame %0d (record %0d, %0d words) received at %0.1f ns",
             entry_alternative(expect_pointer), entry_aux(expect_pointer),
             entry_main(expect_pointer), $realtime / 1.0ns);
    expect_pointer = next_frame_entry(expect_pointer);
  endfunction

  function automatic void begin_frame(input logic [31:0] first_word);
    while (1) begin
      if (entry_kind(expect_pointer) != EXPECT_FRAME) begin
        fail($sformatf("unexpected frame on the lanes, first word %08h", first_word));
        return;
      end
      if (first_word === entry_main(expect_pointer + 1)) begin
        break;
      end
      if (!entry_optional(expect_pointer)) begin
        fail($sformatf("frame number %0d (record %0d) expected with first word %08h, got %08h",
                       entry_alternative(expect_pointer), entry_aux(expect_pointer),
                       entry_main(expect_pointer + 1), first_word));
        return;
      end
      $display("optional frame record %0d not sent", entry_aux(expect_pointer));
      expect_pointer = next_frame_entry(expect_pointer);
    end
    in_frame            = 1'b1;
    frame_new_mask_seen = 1'b0;
    word_pointer        = expect_pointer + 1;
    words_left          = int'(entry_main(expect_pointer));
    frame_first_bit_ns  = receiver.group_first_bit_ns;
  endfunction

  function automatic void check_group(input logic [127:0] words);
    logic [31:0] word [4];
    for (int lane = 0; lane < 4; lane++) begin
      word[lane] = words[32*lane +: 32];
    end
    if (!in_frame) begin
      if (word[0] === IDLE_WORD) begin
        for (int lane = 1; lane < 4; lane++) begin
          if (word[lane] !== IDLE_WORD) begin
            fail($sformatf("lane %0d sends %08h between frames", lane, word[lane]));
          end
        end
        return;
      end
      begin_frame(word[0]);
      if (!in_frame) begin
        return;
      end
    end
    last_lane_activity_ns = $realtime / 1.0ns;
    for (int lane = 0; lane < 4; lane++) begin
      check_word(word[lane], lane);
    end
    if (words_left <= 0) begin
      finish_frame();
    end
  endfunction

  always @(group_count) begin
    if (ro_armed) begin
      check_group(group_words);
    end
  end

  always @(misaligned_count) begin
    if (misaligned_count > 0) begin
      fail("lanes found idle at different word boundaries");
    end
  end

  always @(collisions) begin
    if (collisions > 0) begin
      fail("testbench beat schedule collision");
    end
  end

  // A readout reset ends the frame on the lanes; it may come again in full when
  // the case allows it, else what was received counts as a cut frame.
  always @(negedge rst_ro_n) begin
    last_lane_activity_ns = $realtime / 1.0ns;
    if (in_frame) begin
      in_frame = 1'b0;
      if ((entry_flags(expect_pointer) & FRAME_MAY_REPEAT) != 0) begin
        dynamic_optional[expect_pointer] = 1'b1;
        $display("frame record %0d cut by rst_ro_n, may come again", entry_aux(expect_pointer));
      end else begin
        $display("frame record %0d cut by rst_ro_n", entry_aux(expect_pointer));
        expect_pointer = next_frame_entry(expect_pointer);
      end
    end
  end

  // APB
  bit  last_write_ok;
  int  armed_which;
  real armed_line_ns;
  real armed_ro_ns;
  real armed_apb_ns;
  real armed_delay_ns;
  real armed_stop_ns;
  real armed_stop_delay_ns;
  real apb_edge_ns;

  always @(posedge apb_clock) apb_edge_ns = $realtime / 1.0ns;

  task automatic apb_command(input bit write, input int flags, input logic [11:0] address,
                             input logic [31:0] first, input logic [31:0] second,
                             input logic [31:0] mask, input logic [31:0] bounds);
    logic [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    int response;
    int mode;
    int maximum;
    int minimum;
    bit reset_armed;
    bit apb_reset_armed;
    string what;
    response = flags & 3;
    mode     = (flags >> 2) & 3;
    maximum  = int'(bounds[15:0]);
    minimum  = int'(bounds[31:16]);
    what     = $sformatf("%s 0x%03h", write ? "write" : "read", address);
    reset_armed     = (armed_which != 0);
    apb_reset_armed = (armed_which & 4) != 0;
    if (reset_armed) begin
      int which;
      real line_ns;
      real ro_ns;
      real apb_ns;
      real delay_ns;
      which    = armed_which;
      line_ns  = armed_line_ns;
      ro_ns    = armed_ro_ns;
      apb_ns   = armed_apb_ns;
      delay_ns = armed_delay_ns;
      armed_which = 0;
      count_resets(which);
      fork
        begin
          wait (apb_psel === 1'b1);
          apply_resets(which, line_ns, ro_ns, apb_ns, delay_ns);
        end
      join_none
    end
    if (armed_stop_ns > 0.0) begin
      real stop_ns;
      real stop_delay_ns;
      stop_ns       = armed_stop_ns;
      stop_delay_ns = armed_stop_delay_ns;
      armed_stop_ns = 0.0;
      fork
        begin
          wait (apb_psel === 1'b1);
          #(stop_delay_ns * 1.0ns);
          line_stop_ns = stop_ns;
        end
      join_none
    end
    apb.access(write, address, write ? first : 32'd0, data, error, cycles, aborted);
    if ((flags & 8'h10) != 0) begin
      mask_write_start_ns = apb.setup_ns;
      mask_write_end_ns   = apb.done_ns;
    end
    if (aborted) begin
      if (!apb_reset_armed) begin
        fail({what, " never completed"});
      end else begin
        pass_check();
      end
      if (write) last_write_ok = 1'b0;
      return;
    end
    if (cycles > maximum || cycles < minimum) begin
      fail($sformatf("%s took %0d access cycles, allowed %0d to %0d", what, cycles, minimum,
                     maximum));
    end else begin
      pass_check();
    end
    if (response == 0 && error) begin
      fail({what, " completed with pslverr"});
    end
    if (response == 1 && !error) begin
      fail({what, " completed without pslverr"});
    end
    if (error && data !== 32'd0) begin
      fail($sformatf("%s ended with pslverr and apb_prdata %08h", what, data));
    end
    if (write) begin
      last_write_ok = !error;
      return;
    end
    if (error) begin
      return;
    end
    if (address[11:2] == 10'd0) begin
      id_reads++;
      if (data !== RELEASED_ID) begin
        fail($sformatf("%s returned %08h, the released ID is %08h", what, data, RELEASED_ID));
      end else begin
        pass_check();
      end
    end
    case (mode)
      0: begin
        if ((data & mask) < first || (data & mask) > second) begin
          fail($sformatf("%s returned %08h (mask %08h), expected %08h..%08h", what, data, mask,
                         first, second));
        end else begin
          pass_check();
        end
      end
      1: begin
        if ((data & mask) !== (first & mask) && (data & mask) !== (second & mask)) begin
          fail($sformatf("%s returned %08h, expected %08h or %08h", what, data, first, second));
        end else begin
          pass_check();
        end
      end
      2: begin
        logic [31:0] wanted;
        wanted = last_write_ok ? first : second;
        if ((data & mask) !== (wanted & mask)) begin
          fail($sformatf("%s returned %08h, expected %08h after a write that %s", what, data,
                         wanted, last_write_ok ? "completed" : "failed"));
        end else begin
          pass_check();
        end
      end
      default: begin
      end
    endcase
  endtask

  function automatic real distance_ns(input real a, input real b);
    return (a > b) ? a - b : b - a;
  endfunction

  // MASK WRITE AIMED INTO A BEAT WINDOW
  // The line side applies a mask write only while no beat window is open. The
  // front end raises the line request at the pclk edge that ends the first
  // access cycle, and the line side sees it through its two-flop synchronizer
  // at the second clk_line edge after that, or the third. We place that pclk
  // edge half a line cycle after edge t_s+L of a row, the start of its beat 0
  // cycle, so the request arrives with beat 1 or beat 2, well inside the
  // window. The row must then keep the old mask throughout.
  task automatic aimed_write(input int flags, input logic [11:0] address, input logic [31:0] data,
                             input int f, input int first_row, input logic [31:0] bounds);
    real now_ns;
    real best_edge_ns;
    real best_error_ns;
    real beat_ns;
    int  best_row;
    int  later_row;
    while (!row_seen[f][first_row]) begin
      @(line_observed);
    end
    now_ns        = $realtime / 1.0ns;
    best_row      = -1;
    best_edge_ns  = 0.0;
    best_error_ns = line_period_ns;
    for (int r = first_row + 2; r < first_row + 9; r++) begin
      real target_ns;
      real edge_ns;
      target_ns = row_ns[f][first_row]
                  + (real'((r - first_row) * SLOT + record_latency(f)) + 0.5) * line_period_ns;
      edge_ns = apb_edge_ns + $floor((target_ns - apb_edge_ns) / pclk_period_ns + 0.5) * pclk_period_ns;
      if (edge_ns - 2.5 * pclk_period_ns > now_ns && distance_ns(edge_ns, target_ns) < best_error_ns) begin
        best_row      = r;
        best_edge_ns  = edge_ns;
        best_error_ns = distance_ns(edge_ns, target_ns);
      end
    end
    if (best_row < 0 || best_error_ns > 0.5 * line_period_ns - 0.5) begin
      fail($sformatf("no pclk edge inside the beat 0 cycle of rows %0d to %0d", first_row + 2,
                     first_row + 8));
      return;
    end
    aimed_record = f;
    aimed_row    = best_row;
    // The access's setup cycle starts at the pclk edge two cycles before the aimed one
    #((best_edge_ns - 2.5 * pclk_period_ns - now_ns) * 1.0ns);
    apb_command(1'b1, flags, address, data, 32'd0, 32'd0, bounds);
    if (distance_ns(apb.setup_ns, best_edge_ns - 2.0 * pclk_period_ns + 1.3) > 0.01) begin
      fail($sformatf("aimed write started its setup cycle at %0.3f ns, not at %0.3f ns",
                     apb.setup_ns, best_edge_ns - 2.0 * pclk_period_ns + 1.3));
    end
    later_row = best_row + 1;
    beat_ns   = row_ns[f][first_row] + real'((later_row - first_row) * SLOT + record_latency(f))
                * line_period_ns;
    while (beat_ns <= mask_write_end_ns) begin
      later_row++;
      beat_ns += SLOT * line_period_ns;
    end
    $display("mask write aimed at row %0d, pclk edge %0.1f ns off the middle of its beat 0 cycle",
             best_row, best_error_ns);
    $display("row %0d must keep the old mask, rows from %0d on must take the new one", best_row,
             later_row);
  endtask

  // TEST MODE
  // Shift a few cycles with every reset held, which is when lane_clk shows
  // that scan_en opens the lane clock gate. The resets also keep the port
  // registers still while the scan flops of a netlist shift.
  task automatic shift_in_reset();
    int counted;
    @(negedge scan_clk);
    #(DRIVE);
    rst_line_n = 1'b0;
    rst_ro_n   = 1'b0;
    presetn    = 1'b0;
    @(posedge scan_clk);
    #(DRIVE);
    scan_en = 1'b1;
    counted = lane_shift_edges;
    repeat (SHIFT_CYCLES) @(posedge scan_clk);
    #(DRIVE);
    scan_en = 1'b0;
    if (lane_shift_edges - counted != SHIFT_CYCLES) begin
      fail($sformatf("lane_clk checked at %0d of %0d shift edges", lane_shift_edges - counted,
                     SHIFT_CYCLES));
    end
    @(posedge scan_clk);
    #(DRIVE);
    rst_line_n = 1'b1;
    rst_ro_n   = 1'b1;
    presetn    = 1'b1;
  endtask

  // Clocks are parked low before test_mode changes, so that no domain sees a short pulse.
  task automatic set_test_mode(input bit enter);
    if (enter) begin
      functional_hold = 1'b1;
      #(2.0 * pclk_period_ns * 1.0ns);
      test_mode = 1'b1;
      #(0.5 * scan_period_ns * 1.0ns);
      scan_run = 1'b1;
      shift_in_reset();
    end else begin
      scan_run = 1'b0;
      #(2.0 * scan_period_ns * 1.0ns);
      test_mode = 1'b0;
      #(0.5 * pclk_period_ns * 1.0ns);
      functional_hold = 1'b0;
    end
    $display("test_mode %0d at %0.1f ns", enter, $realtime / 1.0ns);
  endtask

  // PROGRAM
  task automatic wait_received(input int target, input real idle_ns, input real timeout_ns);
    real deadline;
    real began;
    began    = $realtime / 1.0ns;
    deadline = began + timeout_ns;
    while (expect_pointer < target) begin
      bit all_optional;
      all_optional = !in_frame;
      for (int index = expect_pointer; index < target && all_optional;
           index = next_frame_entry(index)) begin
        if (!entry_optional(index)) all_optional = 1'b0;
      end
      // Optional frames still to come are given up after a quiet spell on the lanes
      if (all_optional && $realtime / 1.0ns > last_lane_activity_ns + idle_ns &&
          $realtime / 1.0ns > began + idle_ns) begin
        while (expect_pointer < target) begin
          $display("optional frame record %0d not sent", entry_aux(expect_pointer));
          expect_pointer = next_frame_entry(expect_pointer);
        end
        break;
      end
      if ($realtime / 1.0ns > deadline) begin
        fail($sformatf("frame record %0d (number %0d) not received in time",
                       entry_aux(expect_pointer), entry_alternative(expect_pointer)));
        expect_pointer = target;
        break;
      end
      #(100ns);
    end
    pass_check();
  endtask

  // A frame_sync held for two cycles starts a frame and falls into its row 0 window
  task automatic start_frame(input int f, input bit without_run, input bit hold,
                             input int quiet_cycles);
    longint cycle;
    @(line_observed);
    cycle = line_cycle + 2;
    schedule_sync(cycle);
    if (hold) begin
      schedule_sync(cycle + 1);
    end
    if (without_run) begin
      expect_latch_cycle = -1;
      repeat (quiet_cycles) @(line_observed);
      pass_check();
      return;
    end
    expect_latch_cycle = cycle + 3;
    expect_record      = f;
    expect_row         = 0;
  endtask

  task automatic run_program();
    int pc;
    pc = 0;
    forever begin
      logic [159:0] command;
      int op;
      int flags;
      int a16;
      logic [31:0] A;
      logic [31:0] B;
      logic [31:0] C;
      logic [31:0] D;
      command = program_mem[pc];
      pc++;
      op    = int'(command[159:152]);
      flags = int'(command[151:144]);
      a16   = int'(command[143:128]);
      A     = command[127:96];
      B     = command[95:64];
      C     = command[63:32];
      D     = command[31:0];
      case (op)
        OP_END: begin
          return;
        end
        OP_WAIT_LINE: begin
          repeat (A) @(line_observed);
        end
        OP_WAIT_NS: begin
          #(real'(A) * 1.0ns);
        end
        OP_WAIT_ROW: begin
          while (!(row_seen[a16][A] && line_cycle >= row_cycle[a16][A] + longint'(B))) begin
            @(line_observed);
          end
        end
        OP_WAIT_FRAME_END: begin
          while (!(record_ended[a16] && line_cycle >= record_end_cycle[a16] + longint'(B))) begin
            @(line_observed);
          end
        end
        OP_START: begin
          start_frame(a16, flags & 1, (flags & 2) != 0, int'(A));
        end
        OP_WAIT_RECEIVED: begin
          wait_received(int'(A), real'(B), real'(C));
        end
        OP_DEADLINE: begin
          if (record_started[a16]) begin
            fail($sformatf("settings for frame record %0d were not written before it started", a16));
          end
        end
        OP_WATCHDOG: begin
          fork
            begin
              #(real'(A) * 1.0us);
              fail("watchdog: the case did not finish in time");
              finish_run();
            end
          join_none
        end
        OP_NOTE: begin
          $display("note %0d at %0.1f ns", A, $realtime / 1.0ns);
        end
        OP_SEED: begin
          case_seed = A;
        end
        OP_APB_WRITE: begin
          apb_command(1'b1, flags, a16[11:0], A, B, C, D);
        end
        OP_APB_READ: begin
          apb_command(1'b0, flags, a16[11:0], A, B, C, D);
        end
        OP_RESET: begin
          count_resets(a16);
          apply_resets(a16, real'(A) / 1000.0, real'(B) / 1000.0, real'(C) / 1000.0,
                       real'(D) / 1000.0);
          if (flags & 1) begin
            wait_reset_release();
          end
        end
        OP_RESET_IN_APB: begin
          armed_which    = a16;
          armed_line_ns  = real'(A) / 1000.0;
          armed_ro_ns    = real'(B) / 1000.0;
          armed_apb_ns   = real'(C) / 1000.0;
          armed_delay_ns = real'(D) / 1000.0;
        end
        OP_WAIT_RESET_RELEASE: begin
          wait_reset_release();
        end
        OP_APB_AIMED_WRITE: begin
          aimed_write(flags, a16[11:0], A, int'(B), int'(C), D);
        end
        OP_CLOCK_STOP: begin
          if (flags & 1) begin
            armed_stop_ns       = real'(A) / 1000.0;
            armed_stop_delay_ns = real'(D) / 1000.0;
          end else if (a16 == 0) begin
            line_stop_ns = real'(A) / 1000.0;
          end else if (a16 == 1) begin
            ro_stop_ns = real'(A) / 1000.0;
          end else begin
            scan_stop_ns = real'(A) / 1000.0;
          end
        end
        OP_TEST_MODE: begin
          set_test_mode(flags & 1);
        end
        default: begin
          fail($sformatf("unknown command %02h at %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  task automatic finish_run();
    int remaining;
    if (entry_kind(expect_pointer) == EXPECT_FRAME) begin
      remaining = 0;
      for (int index = expect_pointer; entry_kind(index) == EXPECT_FRAME;
           index = next_frame_entry(index)) begin
        if (!entry_optional(index)) remaining++;
      end
      if (remaining > 0) begin
        fail($sformatf("%0d expected frames never left the lanes", remaining));
      end
    end
    if (id_reads == 0) begin
      fail("ID was never read");
    end
    if (drain_frames > 0) begin
      $display("FIGURE drain_ns %0d", int'(drain_max_ns));
    end
    $display("%0d lane_clk edges checked, %0d of them in shift", lane_clock_edges,
             lane_shift_edges);
    $display("%0d frames received, %0d checks, %0d errors", frames_received, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else if (errors == 0) begin
      $display("BENCH FAIL: nothing was checked");
    end else begin
      $display("BENCH FAIL: %s", first_error);
    end
    $finish;
  endtask

  // MAIN
  initial begin
    errors         = 0;
    checks         = 0;
    rst_line_n     = 1'b1;
    rst_ro_n       = 1'b1;
    presetn        = 1'b1;
    scan_en        = 1'b0;
    frame_sync     = 1'b0;
    line_armed     = 1'b0;
    ro_armed       = 1'b0;
    resets_pending = 0;
    armed_which    = 0;
    armed_stop_ns  = 0.0;
    aimed_record   = -1;
    aimed_row      = -1;
    last_write_ok  = 1'b1;
    expect_pointer = 0;
    in_frame       = 1'b0;
    drain_max_ns   = 0.0;
    drain_frames   = 0;
    frames_received = 0;
    last_lane_activity_ns = 0.0;
    mask_write_start_ns = 0.0;
    mask_write_end_ns   = 0.0;
    case_seed      = 32'd1;
    for (int f = 0; f < MAX_RECORDS; f++) begin
      record_started[f] = 1'b0;
      record_ended[f]   = 1'b0;
      for (int row = 0; row < ROWS; row++) begin
        row_seen[f][row] = 1'b0;
      end
    end
    for (int i = 0; i < MAX_EXPECT; i++) begin
      dynamic_optional[i] = 1'b0;
    end
    clear_line_expectations();
    load_case();
    run_program();
    finish_run();
  end

endmodule
