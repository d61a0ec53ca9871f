// APB front end on pclk with the ID register, line-domain requests and the access timeout.
module zse_apb_front (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        line_reset_n,        // rst_line_n port, asynchronous

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // REQUEST TO THE LINE DOMAIN
  output logic        line_request,
  output logic [9:0]  hold_address,       // holding register, no reset
  output logic        hold_write,         // holding register, no reset
  output logic [31:0] hold_write_data,    // holding register, no reset
  input  logic        line_ack,           // clk_line level
  input  logic [31:0] response_data,      // clk_line holding register, stable while line_ack is high
  input  logic        response_error
);

  localparam logic [31:0] ID_VALUE     = 32'h5A5E_0301;
  localparam logic [5:0]  TIMEOUT_LAST = 6'd62;   // error in the 65th cycle of the access phase

  logic       ack_synced;
  logic       line_running;
  logic       access;
  logic       waiting;
  logic [5:0] timer;
  logic       abandoned;
  logic       id_access;
  logic       refuse;
  logic       request_rise;

  // CROSSINGS FROM THE LINE DOMAIN
  // Resets to 1, so after presetn a request waits for a low acknowledge
  zse_sync #(.RESET_VALUE(1'b1)) line_ack_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .data    (line_ack),
    .synced  (ack_synced)
  );

  // Resets to running, since the acknowledge synchronizer holds back the first request until both have settled
  zse_sync #(.RESET_VALUE(1'b1)) line_reset_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .data    (line_reset_n),
    .synced  (line_running)
  );

  // ACCESS DECODE
  assign access       = psel && penable && !pready && !waiting;
  assign id_access    = (paddr[11:2] == 10'd0);
  assign refuse       = !line_running || abandoned;
  assign request_rise = !line_request && !ack_synced && line_running
                        && ((access && !id_access && !abandoned) || (waiting && timer != TIMEOUT_LAST));

  // TRANSFER AND TIMEOUT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
      waiting <= 1'b0;
      timer   <= 6'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      if (access) begin
        if (id_access) begin
          pready <= 1'b1;
          prdata <= pwrite ? 32'd0 : ID_VALUE;
        end else if (refuse) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
        end else begin
          waiting <= 1'b1;
          timer   <= 6'd0;
        end
      end else if (waiting) begin
        if (!line_running) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
          waiting <= 1'b0;
        end else if (line_request && ack_synced) begin
          pready  <= 1'b1;
          pslverr <= response_error;
          prdata  <= response_data;
          waiting <= 1'b0;
        end else if (timer == TIMEOUT_LAST) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
          waiting <= 1'b0;
        end else begin
          timer <= timer + 6'd1;
        end
      end
    end
  end

  // REQUEST LEVEL
  // A timed-out request stays raised until its handshake ends, and accesses
  // meanwhile fail at once, so the holding registers never change under it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_request <= 1'b0;
      abandoned    <= 1'b0;
    end else if (!line_running) begin
      line_request <= 1'b0;
      abandoned    <= 1'b0;
    end else if (request_rise) begin
      line_request <= 1'b1;
    end else if (line_request && ack_synced) begin
      line_request <= 1'b0;
    end else if (waiting && timer == TIMEOUT_LAST && line_request) begin
      abandoned <= 1'b1;
    end else if (abandoned && !line_request && !ack_synced) begin
      abandoned <= 1'b0;
    end
  end

  // HOLDING REGISTERS
  always_ff @(posedge clock) begin
    if (request_rise) begin
      hold_address    <= paddr[11:2];
      hold_write      <= pwrite;
      hold_write_data <= pwdata;
    end
  end

endmodule
