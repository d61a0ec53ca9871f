// Gridiron-ZSE zero-suppression engine with four banks, frame hand-over, serial lanes and APB registers.
module gridiron_zse #(
  parameter int SCAN_COLS = 32
) (
  input  logic        clk_line,
  input  logic        clk_ro,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_line_n,
  input  logic        rst_ro_n,
  input  logic        presetn,

  // TOP EDGE
  input  logic [63:0] eoc_b0_data,
  input  logic [63:0] eoc_b1_data,
  input  logic [63:0] eoc_b2_data,
  input  logic [63:0] eoc_b3_data,
  input  logic        eoc_b0_valid,
  input  logic        eoc_b1_valid,
  input  logic        eoc_b2_valid,
  input  logic        eoc_b3_valid,
  input  logic [1:0]  eoc_b0_beat,
  input  logic [1:0]  eoc_b1_beat,
  input  logic [1:0]  eoc_b2_beat,
  input  logic [1:0]  eoc_b3_beat,
  input  logic        frame_sync,
  output logic [8:0]  row_addr,
  output logic        row_latch,

  // BOTTOM EDGE
  output logic [3:0]  lane_d,
  output logic        lane_clk,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic [7:0]  scan_in,      // chains are stitched by the flow
  output logic [7:0]  scan_out,
  input  logic        test_mode
);

  logic                  line_clock;
  logic                  readout_clock;
  logic                  apb_clock;
  logic                  line_reset_n;
  logic                  readout_reset_n;
  logic                  apb_reset_n;

  logic [3:0][63:0]      eoc_data;
  logic [3:0]            eoc_valid;
  logic [3:0][1:0]       eoc_beat;

  logic                  tag_push;
  logic [8:0]            tag_row;
  logic                  frame_start;
  logic                  frame_end;
  logic                  frame_truncated;
  logic                  frame_running;
  logic                  sequencer_quiet;

  logic                  run;
  logic                  readout_enable_setting;
  logic [3:0]            bank_enable_setting;
  logic [5:0]            latency_setting;
  logic [1023:0]         mask;

  logic [3:0]            bank_enable;
  logic [5:0]            latency;
  logic                  frame_close;
  logic [15:0]           close_frame_number;
  logic                  close_truncated;
  logic                  ping_select;
  logic [15:0]           frame_number;
  logic                  handover_pending;
  logic                  count_handed;
  logic                  count_discarded;
  logic                  count_released;

  logic [3:0][8:0]       word_count;
  logic [3:0]            capture_busy;
  logic [3:0]            count_beat_drop;
  logic [3:0]            count_space_drop;
  logic [3:0]            count_stray_beat;
  logic [3:0]            count_scanner_overflow;
  logic [3:0]            count_row_overflow;

  logic                  handover_request;
  logic                  hold_memory;
  logic [3:0][8:0]       hold_word_count;
  logic                  drain_ack;
  logic                  drain_memory;

  logic [3:0]            read_enable;
  logic                  read_select;
  logic [7:0]            read_address;
  logic [3:0][31:0]      read_data;
  logic                  lane_load;
  logic [3:0][31:0]      lane_word;

  logic                  apb_request;
  logic [9:0]            apb_hold_address;
  logic                  apb_hold_write;
  logic [31:0]           apb_hold_write_data;
  logic                  apb_ack;
  logic [31:0]           apb_response_data;
  logic                  apb_response_error;

  // CLOCK ROOTS
  zse_clock_mux line_clock_mux (
    .clock_a (clk_line),
    .clock_b (scan_clk),
    .select  (test_mode),
    .clock   (line_clock)
  );

  zse_clock_mux readout_clock_mux (
    .clock_a (clk_ro),
    .clock_b (scan_clk),
    .select  (test_mode),
    .clock   (readout_clock)
  );

  zse_clock_mux apb_clock_mux (
    .clock_a (pclk),
    .clock_b (scan_clk),
    .select  (test_mode),
    .clock   (apb_clock)
  );

  // RESETS
  zse_reset_sync line_reset_sync (
    .clock          (line_clock),
    .reset_n        (rst_line_n),
    .test_mode      (test_mode),
    .synced_reset_n (line_reset_n)
  );

  zse_reset_sync readout_reset_sync (
    .clock          (readout_clock),
    .reset_n        (rst_ro_n),
    .test_mode      (test_mode),
    .synced_reset_n (readout_reset_n)
  );

  zse_reset_sync apb_reset_sync (
    .clock          (apb_clock),
    .reset_n        (presetn),
    .test_mode      (test_mode),
    .synced_reset_n (apb_reset_n)
  );

  // ROW SEQUENCER AND FRAMES
  zse_row_seq row_seq (
    .clock           (line_clock),
    .reset_n         (line_reset_n),
    .frame_sync      (frame_sync),
    .run             (run),
    .row_addr        (row_addr),
    .row_latch       (row_latch),
    .tag_push        (tag_push),
    .tag_row         (tag_row),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .frame_truncated (frame_truncated),
    .running         (frame_running),
    .quiet           (sequencer_quiet)
  );

  zse_frame_ctrl frame_ctrl (
    .clock                  (line_clock),
    .reset_n                (line_reset_n),
    .frame_start            (frame_start),
    .frame_end              (frame_end),
    .frame_truncated        (frame_truncated),
    .sequencer_quiet        (sequencer_quiet),
    .bank_enable_setting    (bank_enable_setting),
    .readout_enable_setting (readout_enable_setting),
    .latency_setting        (latency_setting),
    .bank_enable            (bank_enable),
    .latency                (latency),
    .frame_close            (frame_close),
    .close_frame_number     (close_frame_number),
    .close_truncated        (close_truncated),
    .ping_select            (ping_select),
    .word_count             (word_count),
    .handover_request       (handover_request),
    .hold_memory            (hold_memory),
    .hold_word_count        (hold_word_count),
    .drain_ack              (drain_ack),
    .drain_memory           (drain_memory),
    .frame_number           (frame_number),
    .handover_pending       (handover_pending),
    .count_handed           (count_handed),
    .count_discarded        (count_discarded),
    .count_released         (count_released)
  );

  // BANKS
  assign eoc_data  = {eoc_b3_data, eoc_b2_data, eoc_b1_data, eoc_b0_data};
  assign eoc_valid = {eoc_b3_valid, eoc_b2_valid, eoc_b1_valid, eoc_b0_valid};
  assign eoc_beat  = {eoc_b3_beat, eoc_b2_beat, eoc_b1_beat, eoc_b0_beat};

  for (genvar b = 0; b < 4; b++) begin : banks
    // Bank 3's write bus runs under the notch and gets one more register stage
    zse_bank #(
      .SCAN_COLS   (SCAN_COLS),
      .BANK        (b),
      .WRITE_STAGE (b == 3)
    ) bank (
      .clk_line               (line_clock),
      .rst_line_n             (line_reset_n),
      .scan_en                (scan_en),
      .eoc_data               (eoc_data[b]),
      .eoc_valid              (eoc_valid[b]),
      .eoc_beat               (eoc_beat[b]),
      .mask                   (mask[256*b +: 256]),
      .enable                 (bank_enable[b]),
      .latency                (latency),
      .tag_push               (tag_push),
      .tag_row                (tag_row),
      .frame_close            (frame_close),
      .frame_number           (close_frame_number),
      .frame_truncated        (close_truncated),
      .ping_select            (ping_select),
      .word_count             (word_count[b]),
      .capture_busy           (capture_busy[b]),
      .count_beat_drop        (count_beat_drop[b]),
      .count_space_drop       (count_space_drop[b]),
      .count_stray_beat       (count_stray_beat[b]),
      .count_scanner_overflow (count_scanner_overflow[b]),
      .count_row_overflow     (count_row_overflow[b]),
      .clk_ro                 (readout_clock),
      .read_enable            (read_enable[b]),
      .read_select            (read_select),
      .read_address           (read_address),
      .read_data              (read_data[b])
    );
  end

  // READOUT
  zse_bank_mux bank_mux (
    .clock            (readout_clock),
    .reset_n          (readout_reset_n),
    .handover_request (handover_request),
    .hold_memory      (hold_memory),
    .hold_word_count  (hold_word_count),
    .drain_ack        (drain_ack),
    .drain_memory     (drain_memory),
    .read_enable      (read_enable),
    .read_select      (read_select),
    .read_address     (read_address),
    .read_data        (read_data),
    .lane_load        (lane_load),
    .lane_word        (lane_word)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    zse_serializer serializer (
      .clock   (readout_clock),
      .reset_n (readout_reset_n),
      .load    (lane_load),
      .word    (lane_word[lane]),
      .lane_d  (lane_d[lane])
    );
  end

  // Forwarded clock stops low while the readout is in reset
  zse_clock_gate lane_clock_gate (
    .clock       (readout_clock),
    .enable      (readout_reset_n),
    .test_enable (scan_en),
    .gated_clock (lane_clk)
  );

  // APB
  zse_apb_front apb_front (
    .clock           (apb_clock),
    .reset_n         (apb_reset_n),
    .line_reset_n    (rst_line_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .line_request    (apb_request),
    .hold_address    (apb_hold_address),
    .hold_write      (apb_hold_write),
    .hold_write_data (apb_hold_write_data),
    .line_ack        (apb_ack),
    .response_data   (apb_response_data),
    .response_error  (apb_response_error)
  );

  zse_apb_regs apb_regs (
    .clock                  (line_clock),
    .reset_n                (line_reset_n),
    .request                (apb_request),
    .hold_address           (apb_hold_address),
    .hold_write             (apb_hold_write),
    .hold_write_data        (apb_hold_write_data),
    .ack                    (apb_ack),
    .response_data          (apb_response_data),
    .response_error         (apb_response_error),
    .run                    (run),
    .readout_enable         (readout_enable_setting),
    .bank_enable            (bank_enable_setting),
    .latency_setting        (latency_setting),
    .mask                   (mask),
    .capture_busy           (capture_busy),
    .frame_running          (frame_running),
    .handover_pending       (handover_pending),
    .ping_select            (ping_select),
    .frame_number           (frame_number),
    .count_started          (frame_start),
    .count_handed           (count_handed),
    .count_discarded        (count_discarded),
    .count_released         (count_released),
    .count_beat_drop        (count_beat_drop),
    .count_space_drop       (count_space_drop),
    .count_stray_beat       (count_stray_beat),
    .count_scanner_overflow (count_scanner_overflow),
    .count_row_overflow     (count_row_overflow)
  );

  assign scan_out = 8'd0;

endmodule
