// Four-state reset testbench

`timescale 1ns/1fs

module four_state_tb;

  localparam realtime CORE_PERIOD = 0.887784ns;
  localparam realtime PCS_PERIOD = 2.560ns;
  localparam realtime CTRL_PERIOD = 4.000ns;
  localparam realtime RESET_LENGTH = 40ns;
  localparam realtime SETTLE = 100ns;
  localparam realtime WINDOW = 3000ns;
  localparam int      TRANSFER_LIMIT = 200;

  logic         clk_core = 1'b0;
  logic         clk_pcs = 1'b0;
  logic         clk_ctrl = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_pcs_n = 1'b0;
  logic         rst_ctrl_n = 1'b0;
  logic [255:0] pcs_data = '0;
  logic         pcs_valid = 1'b0;
  logic         pcs_sof = 1'b0;
  logic [15:0]  dac_skew_err = '0;
  logic         ctrl_req = 1'b0;
  logic         ctrl_we = 1'b0;
  logic [11:0]  ctrl_addr = '0;
  logic [31:0]  ctrl_wdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [111:0] dac_data;
  wire          dac_sync;
  wire          ctrl_ack;
  wire  [31:0]  ctrl_rdata;
  wire  [39:0]  scan_out;

  peregrine_fpi dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_pcs     (clk_pcs),
    .rst_pcs_n   (rst_pcs_n),
    .clk_ctrl    (clk_ctrl),
    .rst_ctrl_n  (rst_ctrl_n),
    .pcs_data    (pcs_data),
    .pcs_valid   (pcs_valid),
    .pcs_sof     (pcs_sof),
    .dac_data    (dac_data),
    .dac_sync    (dac_sync),
    .dac_skew_err(dac_skew_err),
    .ctrl_req    (ctrl_req),
    .ctrl_we     (ctrl_we),
    .ctrl_addr   (ctrl_addr),
    .ctrl_wdata  (ctrl_wdata),
    .ctrl_ack    (ctrl_ack),
    .ctrl_rdata  (ctrl_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The outside clocks start at odd offsets, so their edges never meet the
  // core edges in a fixed pattern.
  initial forever #(CORE_PERIOD / 2) clk_core = !clk_core;

  initial begin
    #0.317ns;
    forever #(PCS_PERIOD / 2) clk_pcs = !clk_pcs;
  end

  initial begin
    #1.129ns;
    forever #(CTRL_PERIOD / 2) clk_ctrl = !clk_ctrl;
  end

  realtime reset_end;
  realtime check_start;
  realtime check_end;
  bit      checking = 1'b0;
  int      errors = 0;
  int      core_cycles = 0;
  int      ctrl_cycles = 0;
  int      sync_unknown = 0;
  int      ack_unknown = 0;
  int      rdata_unknown = 0;
  realtime dac_known_at = -1;
  int      dac_known_cycle = -1;
  int      dac_unknown_later = 0;
  bit      transfer_done = 1'b1;

  // Check the core-side outputs
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      core_cycles++;
      if ($isunknown(dac_data)) begin
        if (dac_known_at >= 0) dac_unknown_later++;
      end else if (dac_known_at < 0) begin
        dac_known_at = $realtime;
        dac_known_cycle = core_cycles;
        $display("%t  dac_data fully known, core cycle %0d after rst_core_n rose", $realtime, core_cycles);
      end
    end
    if (checking && $isunknown(dac_sync)) begin
      if (sync_unknown == 0) $display("%t  ERROR dac_sync is %b", $realtime, dac_sync);
      sync_unknown++;
      errors++;
    end
  end

  // Check the control-side outputs
  always @(negedge clk_ctrl) begin
    if (checking) begin
      ctrl_cycles++;
      if ($isunknown(ctrl_ack)) begin
        if (ack_unknown == 0) $display("%t  ERROR ctrl_ack is %b", $realtime, ctrl_ack);
        ack_unknown++;
        errors++;
      end
      if ($isunknown(ctrl_rdata)) begin
        if (rdata_unknown == 0) $display("%t  ERROR ctrl_rdata is %h", $realtime, ctrl_rdata);
        rdata_unknown++;
        errors++;
      end
    end
  end

  // Read one register through the four-phase handshake
  task automatic read_register(input logic [11:0] address, output bit done);
    int waited;
    done = 1'b0;
    @(negedge clk_ctrl);
    ctrl_addr = address;
    ctrl_we = 1'b0;
    ctrl_req = 1'b1;
    waited = 0;
    while (ctrl_ack !== 1'b1 && waited < TRANSFER_LIMIT) begin
      @(negedge clk_ctrl);
      waited++;
    end
    if (ctrl_ack !== 1'b1) begin
      $display("%t  ERROR read of 0x%03h not acknowledged in %0d clk_ctrl cycles", $realtime, address, waited);
      errors++;
      ctrl_req = 1'b0;
      return;
    end
    done = 1'b1;
    $display("%t  read 0x%03h = %h", $realtime, address, ctrl_rdata);
    ctrl_req = 1'b0;
    waited = 0;
    while (ctrl_ack !== 1'b0 && waited < TRANSFER_LIMIT) begin
      @(negedge clk_ctrl);
      waited++;
    end
    if (ctrl_ack !== 1'b0) begin
      $display("%t  ERROR ctrl_ack stays high after the read of 0x%03h", $realtime, address);
      errors++;
    end
  endtask

  // Reset, settle, then watch the control outputs
  initial begin
    $timeformat(-9, 3, " ns", 12);
    $display("%t  all resets low for %0t", $realtime, RESET_LENGTH);
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_pcs_n = 1'b1;
    rst_ctrl_n = 1'b1;
    reset_end = $realtime;
    $display("%t  resets released", $realtime);

    #(SETTLE);
    check_start = $realtime;
    checking = 1'b1;
    $display("%t  checking dac_sync, ctrl_ack and ctrl_rdata every cycle", $realtime);

    // Stay idle for a while, then read every register
    // Stop reading after a transfer that hangs, so that the report still runs
    #(WINDOW / 4);
    for (int address = 'h000; address <= 'h015 && transfer_done; address++) begin
      read_register(address[11:0], transfer_done);
    end
    if (transfer_done) read_register(12'h020, transfer_done);
    if (transfer_done) read_register(12'h100, transfer_done);
    while ($realtime < check_start + WINDOW) @(negedge clk_ctrl);
    checking = 1'b0;
    check_end = $realtime;

    // Report
    $display("FOUR STATE window %0t to %0t: %0d core and %0d clk_ctrl cycles checked",
             check_start, check_end, core_cycles, ctrl_cycles);
    $display("FOUR STATE unknown cycles: dac_sync %0d, ctrl_ack %0d, ctrl_rdata %0d",
             sync_unknown, ack_unknown, rdata_unknown);
    if (dac_known_at < 0) begin
      $display("FOUR STATE dac_data never fully known");
    end else begin
      $display("FOUR STATE dac_data fully known at %0t, %0t and %0d core cycles after the reset, unknown again in %0d cycles",
               dac_known_at, dac_known_at - reset_end, dac_known_cycle, dac_unknown_later);
    end
    $display("FOUR STATE END errors %0d", errors);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(RESET_LENGTH + SETTLE + 2 * WINDOW);
    $display("FOUR STATE FAIL watchdog at %0t", $realtime);
    $finish;
  end

endmodule
