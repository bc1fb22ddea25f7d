// Two-port register file model

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  import fpi_sram_probe_pkg::*;

  logic [63:0] memory [128];
  realtime     written_at [128];
  realtime     read_at [128];

  initial begin
    for (int i = 0; i < 128; i++) begin
      written_at[i] = -1.0e6;
      read_at[i] = -1.0e6;
    end
  end

  // Write port
  // A write within 1 ns of a read of the same address is taken as a collision.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      if ($realtime - read_at[waddr_in] < 1.0ns) begin
        $error("fakeregfile_128x64 %m: write of address %0d meets a read", waddr_in);
      end
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      written_at[waddr_in] <= $realtime;
    end else if (wen_in !== 1'b0) begin
      for (int i = 0; i < 128; i++) begin
        memory[i] <= 'x;
      end
    end
  end

  // Read port, which holds its output while ren_in is low
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      if ($realtime - written_at[raddr_in] < 1.0ns) begin
        $error("fakeregfile_128x64 %m: read of address %0d meets a write", raddr_in);
      end
      rdata_out <= memory[raddr_in];
      read_at[raddr_in] <= $realtime;
      // Three macros count on one edge, so the probe takes blocking updates
      reads++;
      last_read_ps = longint'($realtime / 1ps);
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
