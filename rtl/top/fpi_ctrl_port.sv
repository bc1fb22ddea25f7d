// Register port handshake

module fpi_ctrl_port (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_sync_n,
  input  logic        half_ready_in_ctrl,
  input  logic        ctrl_req,
  input  logic        ctrl_we,
  input  logic [11:0] ctrl_addr,
  input  logic [15:0] ctrl_wdata,
  output logic        ctrl_ack,
  output logic [31:0] ctrl_rdata,
  input  logic        clk_half,
  input  logic        rst_half_sync_n,
  output logic        access,
  output logic        access_we,
  output logic [11:0] access_addr,
  output logic [15:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [15:0] wdata_q;
  logic        request_q;
  logic        ack_in_ctrl;
  logic        accept;
  logic        request_in_half;
  logic        start;
  logic        pending_q;
  logic        ack_q;

  // Register the request pin
  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl_sync_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= ctrl_req;
    end
  end

  // Register the command pins
  // They load only while no request is seen and hold through a control
  // reset, so the half side never samples them as they change.
  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl_sync_n && !req_q && !request_q) begin
      we_q <= ctrl_we;
      addr_q <= ctrl_addr;
      wdata_q <= ctrl_wdata;
    end
  end

  // Bring the acknowledge into the control side
  fpi_sync u_ack_sync (
    .clk(clk_ctrl),
    .d  (ack_q),
    .q  (ack_in_ctrl)
  );

  // Raise a request once the last handshake has returned to zero
  assign accept = req_q && !request_q && !ctrl_ack && !ack_in_ctrl && half_ready_in_ctrl;

  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl_sync_n) begin
      request_q <= 1'b0;
    end else if (accept) begin
      request_q <= 1'b1;
    end else if (ctrl_ack) begin
      request_q <= 1'b0;
    end
  end

  // Acknowledge the host
  // The ready flag clears asynchronously, so it decides only this flop and
  // the request flop above. An acknowledge that it blocks is left pending.
  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl_sync_n) begin
      ctrl_ack <= 1'b0;
    end else if (ctrl_ack) begin
      ctrl_ack <= req_q;
    end else begin
      ctrl_ack <= request_q && ack_in_ctrl && half_ready_in_ctrl;
    end
  end

  // Capture read data while the acknowledge is seen
  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl_sync_n) begin
      ctrl_rdata <= 32'd0;
    end else if (request_q && ack_in_ctrl && !ctrl_ack) begin
      ctrl_rdata <= access_rdata;
    end
  end

  // Bring the request into the half side
  fpi_sync u_req_sync (
    .clk(clk_half),
    .d  (request_q),
    .q  (request_in_half)
  );

  // Take the command once per request
  assign start = request_in_half && !pending_q && !ack_q;

  always_ff @(posedge clk_half) begin
    if (start) begin
      access_we <= we_q;
      access_addr <= addr_q;
      access_wdata <= wdata_q;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_half_sync_n) begin
      access <= 1'b0;
      pending_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      access <= start;
      if (start) begin
        pending_q <= 1'b1;
      end else if (access_done) begin
        pending_q <= 1'b0;
      end
      if (access_done) begin
        ack_q <= 1'b1;
      end else if (!request_in_half) begin
        ack_q <= 1'b0;
      end
    end
  end

endmodule
