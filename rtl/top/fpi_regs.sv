// Register block

module fpi_regs
  import fpi_pkg::*;
(
  input  logic        clk_half,
  input  logic        rst_half_sync_n,
  input  logic        access,
  input  logic        access_we,
  input  logic [11:0] access_addr,
  input  logic [15:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        bank,
  output logic [7:0]  coef_we,
  output logic        coef_bank,
  output logic [3:0]  coef_tap,
  output logic [13:0] coef_data,
  output logic [8:0]  fill_target,
  input  logic [9:0]  fill_level,
  input  logic [15:0] underruns,
  input  logic        pcs_rst_in_quarter_n,
  input  logic [15:0] crc_errors_gray,
  input  logic [15:0] frame_errors_gray,
  input  logic [15:0] overflows_gray,
  input  logic [15:0] dropped_words_gray,
  input  logic [15:0] frames_gray,
  output logic        skew_enable,
  output logic [7:0]  skew_gain,
  input  logic [19:0] skew_acc,
  input  logic [15:0] skew_err,
  input  logic [55:0] trim_b,
  output logic [55:0] trim_a
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_BANK = 12'h002;
  localparam logic [11:0] ADDR_FILL_TARGET = 12'h003;
  localparam logic [11:0] ADDR_FILL_LEVEL = 12'h004;
  localparam logic [11:0] ADDR_SKEW_CTRL = 12'h005;
  localparam logic [11:0] ADDR_SKEW_ACC = 12'h006;
  localparam logic [11:0] ADDR_SKEW_ERR = 12'h007;
  localparam logic [11:0] ADDR_TRIM_A0 = 12'h008;
  localparam logic [11:0] ADDR_TRIM_A1 = 12'h009;
  localparam logic [11:0] ADDR_TRIM_A2 = 12'h00A;
  localparam logic [11:0] ADDR_TRIM_A3 = 12'h00B;
  localparam logic [11:0] ADDR_TRIM_B0 = 12'h00C;
  localparam logic [11:0] ADDR_TRIM_B1 = 12'h00D;
  localparam logic [11:0] ADDR_TRIM_B2 = 12'h00E;
  localparam logic [11:0] ADDR_TRIM_B3 = 12'h00F;
  localparam logic [11:0] ADDR_CRC_ERRORS = 12'h010;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h011;
  localparam logic [11:0] ADDR_OVERFLOWS = 12'h012;
  localparam logic [11:0] ADDR_DROPPED_WORDS = 12'h013;
  localparam logic [11:0] ADDR_UNDERRUNS = 12'h014;
  localparam logic [11:0] ADDR_FRAMES = 12'h015;

  localparam logic [31:0] BLOCK_ID = 32'h4650_4901;

  logic [15:0] crc_errors_sync;
  logic [15:0] frame_errors_sync;
  logic [15:0] overflows_sync;
  logic [15:0] dropped_words_sync;
  logic [15:0] frames_sync;
  logic [15:0] crc_errors;
  logic [15:0] frame_errors;
  logic [15:0] overflows;
  logic [15:0] dropped_words;
  logic [15:0] frames;

  logic        crc_parity_q;
  logic        frame_parity_q;
  logic        overflow_parity_q;
  logic        underrun_lsb_q;

  logic [4:0]  status_q;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic        done_q;
  logic [8:0]  fill_target_q;
  logic        skew_enable_q;
  logic [7:0]  skew_gain_q;
  logic [3:0][13:0] trim_a_q;
  logic [31:0] read_data;
  logic [31:0] read_data_q;
  logic [7:0]  coef_we_q;

  logic        write;
  logic        read;
  logic        coef_access;
  logic        coef_tap_valid;
  logic        coef_refused;
  logic        coef_write;
  logic [8:0]  fill_target_clamped;

  // Gray to binary
  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Synchronize the PCS counters
  fpi_sync #(.WIDTH(16)) u_crc_errors_sync (
    .clk(clk_half),
    .d  (crc_errors_gray),
    .q  (crc_errors_sync)
  );

  fpi_sync #(.WIDTH(16)) u_frame_errors_sync (
    .clk(clk_half),
    .d  (frame_errors_gray),
    .q  (frame_errors_sync)
  );

  fpi_sync #(.WIDTH(16)) u_overflows_sync (
    .clk(clk_half),
    .d  (overflows_gray),
    .q  (overflows_sync)
  );

  fpi_sync #(.WIDTH(16)) u_dropped_words_sync (
    .clk(clk_half),
    .d  (dropped_words_gray),
    .q  (dropped_words_sync)
  );

  fpi_sync #(.WIDTH(16)) u_frames_sync (
    .clk(clk_half),
    .d  (frames_gray),
    .q  (frames_sync)
  );

  assign crc_errors = gray_to_binary(crc_errors_sync);
  assign frame_errors = gray_to_binary(frame_errors_sync);
  assign overflows = gray_to_binary(overflows_sync);
  assign dropped_words = gray_to_binary(dropped_words_sync);
  assign frames = gray_to_binary(frames_sync);

  // Track the counts' low bits
  // A Gray count changes one bit per increment, so its parity toggles at
  // every event. A count steps at most once per clk_pcs or clk_quarter
  // cycle, both longer than a half cycle, so no step is missed here. These
  // flops have no reset and follow the counts through a core reset, so that
  // leaving reset sets no flag.
  always_ff @(posedge clk_half) begin
    crc_parity_q <= crc_errors[0];
    frame_parity_q <= frame_errors[0];
    overflow_parity_q <= overflows[0];
    underrun_lsb_q <= underruns[0];
  end

  // Decode the access
  assign write = access && access_we;
  assign read = access && !access_we;
  assign coef_access = write && (access_addr[11:8] == 4'h1);
  assign coef_tap_valid = (32'(access_addr[3:0]) < TAPS);
  assign coef_refused = coef_access && (access_addr[7] == bank);
  assign coef_write = coef_access && coef_tap_valid && (access_addr[7] != bank);

  // Collect status events
  // A PCS reset clears the counts, which is no event, so the PCS flags
  // ignore changes while that reset is seen here.
  assign status_set[0] = underruns[0] ^ underrun_lsb_q;
  assign status_set[1] = pcs_rst_in_quarter_n && (overflows[0] ^ overflow_parity_q);
  assign status_set[2] = pcs_rst_in_quarter_n && (crc_errors[0] ^ crc_parity_q);
  assign status_set[3] = pcs_rst_in_quarter_n && (frame_errors[0] ^ frame_parity_q);
  assign status_set[4] = coef_refused;

  assign status_clear = (write && (access_addr == ADDR_STATUS)) ? access_wdata[4:0] : 5'd0;

  // Keep sticky flags, an event wins over a clear
  always_ff @(posedge clk_half) begin
    if (!rst_half_sync_n) begin
      status_q <= 5'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Hold the written field to 1 to 384
  always_comb begin
    if (access_wdata[8:0] == 9'd0) begin
      fill_target_clamped = 9'd1;
    end else if (access_wdata[8:0] > 9'd384) begin
      fill_target_clamped = 9'd384;
    end else begin
      fill_target_clamped = access_wdata[8:0];
    end
  end

  // Write the control registers
  always_ff @(posedge clk_half) begin
    if (!rst_half_sync_n) begin
      bank <= 1'b0;
      fill_target_q <= 9'd192;
      skew_enable_q <= 1'b0;
      skew_gain_q <= 8'd0;
      trim_a_q[0] <= 14'd0;
      trim_a_q[1] <= 14'd4096;
      trim_a_q[2] <= 14'd0;
      trim_a_q[3] <= 14'd0;
    end else if (write) begin
      case (access_addr)
        ADDR_BANK: begin
          bank <= access_wdata[0];
        end
        ADDR_FILL_TARGET: begin
          fill_target_q <= fill_target_clamped;
        end
        ADDR_SKEW_CTRL: begin
          skew_enable_q <= access_wdata[0];
          skew_gain_q <= access_wdata[15:8];
        end
        ADDR_TRIM_A0: begin
          trim_a_q[0] <= access_wdata[13:0];
        end
        ADDR_TRIM_A1: begin
          trim_a_q[1] <= access_wdata[13:0];
        end
        ADDR_TRIM_A2: begin
          trim_a_q[2] <= access_wdata[13:0];
        end
        ADDR_TRIM_A3: begin
          trim_a_q[3] <= access_wdata[13:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign fill_target = fill_target_q;
  assign skew_enable = skew_enable_q;
  assign skew_gain = skew_gain_q;
  assign trim_a = trim_a_q;

  // Write a coefficient into one lane's shadow bank
  always_ff @(posedge clk_half) begin
    if (!rst_half_sync_n) begin
      coef_we_q <= 8'd0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        coef_we_q[lane] <= coef_write && (32'(access_addr[6:4]) == lane);
      end
    end
  end

  // Hold address and data from the port's registers until the next access
  assign coef_we = coef_we_q;
  assign coef_bank = access_addr[7];
  assign coef_tap = access_addr[3:0];
  assign coef_data = access_wdata[13:0];

  // Select read data
  always_comb begin
    read_data = 32'd0;
    case (access_addr)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_STATUS: read_data = {27'd0, status_q};
      ADDR_BANK: read_data = {31'd0, bank};
      ADDR_FILL_TARGET: read_data = {23'd0, fill_target_q};
      ADDR_FILL_LEVEL: read_data = {22'd0, fill_level};
      ADDR_SKEW_CTRL: read_data = {16'd0, skew_gain_q, 7'd0, skew_enable_q};
      ADDR_SKEW_ACC: read_data = {{12{skew_acc[19]}}, skew_acc};
      ADDR_SKEW_ERR: read_data = {{16{skew_err[15]}}, skew_err};
      ADDR_TRIM_A0: read_data = {18'd0, trim_a_q[0]};
      ADDR_TRIM_A1: read_data = {18'd0, trim_a_q[1]};
      ADDR_TRIM_A2: read_data = {18'd0, trim_a_q[2]};
      ADDR_TRIM_A3: read_data = {18'd0, trim_a_q[3]};
      ADDR_TRIM_B0: read_data = {{18{trim_b[13]}}, trim_b[13:0]};
      ADDR_TRIM_B1: read_data = {{18{trim_b[27]}}, trim_b[27:14]};
      ADDR_TRIM_B2: read_data = {{18{trim_b[41]}}, trim_b[41:28]};
      ADDR_TRIM_B3: read_data = {{18{trim_b[55]}}, trim_b[55:42]};
      ADDR_CRC_ERRORS: read_data = {16'd0, crc_errors};
      ADDR_FRAME_ERRORS: read_data = {16'd0, frame_errors};
      ADDR_OVERFLOWS: read_data = {16'd0, overflows};
      ADDR_DROPPED_WORDS: read_data = {16'd0, dropped_words};
      ADDR_UNDERRUNS: read_data = {16'd0, underruns};
      ADDR_FRAMES: read_data = {16'd0, frames};
      default: read_data = 32'd0;
    endcase
  end

  // Register read data, held for the port until the next access
  always_ff @(posedge clk_half) begin
    if (read) begin
      read_data_q <= read_data;
    end
  end

  assign access_rdata = read_data_q;

  // Finish the access one half cycle after it is carried out
  // A new bank value reaches the core bank_sel register one core cycle
  // after this edge, so bank_sel has always taken it before the port
  // raises its acknowledge on the next half edge.
  always_ff @(posedge clk_half) begin
    if (!rst_half_sync_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= access;
    end
  end

  assign access_done = done_q;

endmodule
