// ============================================================================
// acq_capture.sv : sample register, asynchronous FIFO and snapshot packer
// ============================================================================

module acq_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_raw,
  input  logic         fe_clk,
  input  logic         fe_rst_n,
  input  logic         fe_rst_n_raw,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   fe_data,
  input  logic         fe_valid,
  input  logic         start,
  input  logic         abort,
  output logic         done,
  output logic         error,
  output logic         flushed,
  output logic         overflow,
  output logic         snap_req_en,
  output logic         snap_req_we,
  output logic [7:0]   snap_req_addr,
  output logic [255:0] snap_req_wdata
);

  // ==========================================================================
  // FIFO resets
  // ==========================================================================
  // Either raw reset clears both pointer sides, so that a pulse shorter than
  // one fe_clk period still reaches the write pointer.
  logic fifo_rst_n_raw;
  logic write_rst_n;
  logic read_rst_n;

  assign fifo_rst_n_raw = rst_n_raw & fe_rst_n_raw;

  acq_reset_sync u_write_reset_sync (
    .clk         (fe_clk),
    .async_rst_n (fifo_rst_n_raw),
    .test_mode   (test_mode),
    .sync_rst_n  (write_rst_n)
  );

  acq_reset_sync u_read_reset_sync (
    .clk         (clk),
    .async_rst_n (fifo_rst_n_raw),
    .test_mode   (test_mode),
    .sync_rst_n  (read_rst_n)
  );

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic       fe_rst_n_q;
  logic       fe_run_n;
  logic       sample_valid_q;
  logic [7:0] sample_data_q;
  logic       fe_arm;
  logic       fe_ack_q;
  logic       fe_overflow_q;
  logic [3:0] write_bin_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_bin_next;
  logic [3:0] read_gray_fe;
  logic [7:0] fifo_q [8];
  logic       fifo_full;
  logic       write_offer;
  logic       write_enable;

  logic       rst_n_q;
  logic [3:0] write_gray_core;
  logic       write_ready;
  logic       ack;
  logic       overflow_seen;
  logic       read_active;
  logic [3:0] read_bin_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_bin_next;
  logic       fifo_empty;
  logic       read_enable;
  logic [7:0] read_data;

  logic        capture_q;
  logic        capture_d;
  logic        arm_q;
  logic        take;
  logic        final_byte;
  logic        fifo_lost;
  logic [12:0] byte_count_q;

  logic             packer_clk;
  logic [31:0][7:0] word_q;
  logic             word_end;
  logic             snap_en_q;
  logic [7:0]       snap_addr_q;
  logic             last_q;
  logic             done_q;
  logic             error_q;
  logic             flushed_q;
  logic             overflow_q;

  // ==========================================================================
  // Front-end side
  // ==========================================================================
  always_ff @(posedge fe_clk) begin
    fe_rst_n_q <= fe_rst_n;
  end

  // sample register
  always_ff @(posedge fe_clk) begin
    if (!fe_rst_n_q) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= fe_valid;
    end
  end

  always_ff @(posedge fe_clk) begin
    sample_data_q <= fe_data;
  end

  // The FIFO reset also clears the copy of the arm level, so that a core
  // reset leaves no stale arm level to write one more byte.
  assign fe_run_n = fe_rst_n_q & write_rst_n;

  acq_sync u_arm_sync (
    .clk      (fe_clk),
    .rst_n    (fe_run_n),
    .async_in (arm_q),
    .sync_out (fe_arm)
  );

  // The acknowledgement trails the arm level by one more fe_clk edge, so it
  // falls a full period after the last write and the write pointer always
  // reaches the core first.
  always_ff @(posedge fe_clk) begin
    if (!fe_run_n) begin
      fe_ack_q <= 1'b0;
    end else begin
      fe_ack_q <= fe_arm;
    end
  end

  // write pointer
  acq_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (fe_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray_q),
    .sync_out (read_gray_fe)
  );

  assign fifo_full      = (write_gray_q == {~read_gray_fe[3:2], read_gray_fe[1:0]});
  assign write_offer    = sample_valid_q & fe_arm & write_rst_n;
  assign write_enable   = write_offer & ~fifo_full;
  assign write_bin_next = write_bin_q + 4'd1;

  always_ff @(posedge fe_clk) begin
    if (!write_rst_n) begin
      write_bin_q  <= 4'd0;
      write_gray_q <= 4'd0;
    end else if (write_enable) begin
      write_bin_q  <= write_bin_next;
      write_gray_q <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge fe_clk) begin
    if (write_enable) begin
      fifo_q[write_bin_q[2:0]] <= sample_data_q;
    end
  end

  // overflow, held while armed
  always_ff @(posedge fe_clk) begin
    if (!fe_run_n || !fe_arm) begin
      fe_overflow_q <= 1'b0;
    end else if (write_offer & fifo_full) begin
      fe_overflow_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Core side crossings
  // ==========================================================================
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  acq_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray_q),
    .sync_out (write_gray_core)
  );

  // The read side waits until the write side has left its own reset, which
  // clears the write pointer one fe_clk edge before.
  acq_sync u_write_ready_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (write_rst_n),
    .sync_out (write_ready)
  );

  acq_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .async_in (fe_ack_q),
    .sync_out (ack)
  );

  acq_sync u_overflow_sync (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .async_in (fe_overflow_q),
    .sync_out (overflow_seen)
  );

  // ==========================================================================
  // Read pointer
  // ==========================================================================
  assign read_active   = read_rst_n & write_ready;
  assign fifo_empty    = (read_gray_q == write_gray_core);
  assign read_enable   = read_active & ~fifo_empty;
  assign read_bin_next = read_bin_q + 4'd1;
  assign read_data     = fifo_q[read_bin_q[2:0]];

  always_ff @(posedge clk) begin
    if (!read_active) begin
      read_bin_q  <= 4'd0;
      read_gray_q <= 4'd0;
    end else if (read_enable) begin
      read_bin_q  <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // ==========================================================================
  // Capture control
  // ==========================================================================
  // A front-end reset is seen as the read side's FIFO reset while the core
  // itself runs.
  assign take       = read_enable & capture_q;
  assign final_byte = take & (byte_count_q == 13'h1FFF);
  assign fifo_lost  = capture_q & ~read_rst_n;

  always_comb begin
    capture_d = capture_q;
    if (start) begin
      capture_d = 1'b1;
    end else if (abort | fifo_lost | final_byte) begin
      capture_d = 1'b0;
    end
  end

  // The arm level falls only once the front end has acknowledged it, so an
  // abort right after the start still gives the front end a whole pulse and
  // the flush cannot end before its last write.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      capture_q <= 1'b0;
      arm_q     <= 1'b0;
    end else begin
      capture_q <= capture_d;
      if (start) begin
        arm_q <= 1'b1;
      end else if (!capture_d && (ack || !read_rst_n)) begin
        arm_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q || start) begin
      byte_count_q <= 13'd0;
    end else if (take) begin
      byte_count_q <= byte_count_q + 13'd1;
    end
  end

  // ==========================================================================
  // Packer
  // ==========================================================================
  acq_icg u_packer_gate (
    .clk         (clk),
    .enable      (capture_q | ~rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  always_ff @(posedge packer_clk) begin
    if (take) begin
      word_q[byte_count_q[4:0]] <= read_data;
    end
  end

  // ==========================================================================
  // Snapshot writes and status
  // ==========================================================================
  assign word_end = take & (byte_count_q[4:0] == 5'd31) & ~abort;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      snap_en_q   <= 1'b0;
      snap_addr_q <= 8'd0;
      last_q      <= 1'b0;
      done_q      <= 1'b0;
      error_q     <= 1'b0;
      flushed_q   <= 1'b0;
      overflow_q  <= 1'b0;
    end else begin
      snap_en_q   <= word_end;
      snap_addr_q <= word_end ? byte_count_q[12:5] : 8'd0;
      last_q      <= final_byte & ~abort;
      done_q      <= last_q & ~abort;
      error_q     <= fifo_lost;
      flushed_q   <= ~arm_q & ~start & ~ack & fifo_empty;
      if (start) begin
        overflow_q <= 1'b0;
      end else if (capture_q & overflow_seen) begin
        overflow_q <= 1'b1;
      end
    end
  end

  assign done           = done_q;
  assign error          = error_q;
  assign flushed        = flushed_q;
  assign overflow       = overflow_q;
  assign snap_req_en    = snap_en_q;
  assign snap_req_we    = snap_en_q;
  assign snap_req_addr  = snap_addr_q;
  assign snap_req_wdata = word_q;

endmodule
