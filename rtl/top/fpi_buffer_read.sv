// Latency buffer read side

module fpi_buffer_read (
  input  logic         clk_quarter,
  input  logic         rst_quarter_sync_n,
  input  logic         pcs_rst_in_quarter_n,
  input  logic [8:0]   fill_target,
  input  logic [9:0]   published_gray_sync,
  input  logic [127:0] bad_blocks,
  output logic [9:0]   read_gray,
  output logic [3:0]   sram_ren,
  output logic [6:0]   sram_raddr,
  output logic [3:0]   read_select,
  output logic         rd_zero,
  output logic [9:0]   fill_level,
  output logic         reading,
  output logic [15:0]  underruns
);

  logic [1:0] link_count_q;
  logic       link_up;
  logic [9:0] published_binary;
  logic [9:0] published_q;
  logic [9:0] read_ptr_q;
  logic [9:0] read_ptr_next;
  logic [9:0] fill;
  logic       read_now;
  logic       underrun;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Wait for both resets to end
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_sync_n || !pcs_rst_in_quarter_n) begin
      link_count_q <= 2'd0;
    end else if (link_count_q != 2'd3) begin
      link_count_q <= link_count_q + 2'd1;
    end
  end

  assign link_up = rst_quarter_sync_n && pcs_rst_in_quarter_n && link_count_q == 2'd3;

  // Published pointer copy
  assign published_binary = gray_to_binary(published_gray_sync);

  always_ff @(posedge clk_quarter) begin
    if (!link_up) begin
      published_q <= 10'd0;
    end else begin
      published_q <= published_binary;
    end
  end

  // Decide the read at the next quarter edge
  assign fill = published_q - read_ptr_q;
  assign read_now = link_up && fill != 10'd0 && (reading || fill >= {1'b0, fill_target});
  assign underrun = reading && !read_now;

  // Address one group of three macros
  assign sram_raddr = read_ptr_q[8:2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      sram_ren[g] = read_now && read_ptr_q[1:0] == 2'(g);
    end
  end

  // Read pointer and its Gray code
  assign read_ptr_next = read_ptr_q + 10'd1;

  always_ff @(posedge clk_quarter) begin
    if (!link_up) begin
      read_ptr_q <= 10'd0;
      read_gray <= 10'd0;
    end else if (read_now) begin
      read_ptr_q <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  // Check single-bit steps of the crossing pointer
  // These two flops feed only the assertion, so synthesis removes them. The
  // check waits for the link in both cycles, since neither flop has a reset.
  logic [9:0] read_gray_last;
  logic       link_up_last;

  always_ff @(posedge clk_quarter) begin
    read_gray_last <= read_gray;
    link_up_last <= link_up;
  end

  always_ff @(posedge clk_quarter) begin
    if (link_up && link_up_last) begin
      read_single_step: assert ($countones(read_gray ^ read_gray_last) <= 1)
        else $error("read Gray pointer changed in more than one bit");
    end
  end

  // Select the group that was read, one-hot to keep the data mux shallow
  always_ff @(posedge clk_quarter) begin
    if (read_now) begin
      read_select <= 4'b0001 << read_ptr_q[1:0];
    end
  end

  // Zero flag of the word that was read
  // The flags are PCS registers. They are sampled only under read_now, which
  // follows from the synchronized published pointer, so they are stable here.
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_sync_n) begin
      rd_zero <= 1'b1;
    end else if (read_now) begin
      rd_zero <= bad_blocks[read_ptr_q[8:2]];
    end else begin
      rd_zero <= 1'b1;
    end
  end

  // Status
  always_ff @(posedge clk_quarter) begin
    if (!rst_quarter_sync_n) begin
      reading <= 1'b0;
      fill_level <= 10'd0;
      underruns <= 16'd0;
    end else begin
      reading <= read_now;
      fill_level <= fill;
      if (underrun) begin
        underruns <= underruns + 16'd1;
      end
    end
  end

endmodule
