// ============================================================================
// acq_replica.sv : code slot expansion into the time-domain replica
// ============================================================================

module acq_replica
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              abort,
  input  logic              slot,
  output logic              done,
  output logic              code_req_en,
  output logic [6:0]        code_req_addr,
  input  logic [63:0]       code_rdata,
  output logic [1:0]        work_req_en,
  output logic [1:0]        work_req_we,
  output logic [1:0][7:0]   work_req_addr,
  output logic [1:0][255:0] work_req_wdata
);

  // ==========================================================================
  // Schedule in cycles after start
  // ==========================================================================
  localparam int WORDS       = POINTS / 8;
  localparam int FIRST_WRITE = 6;
  localparam int LAST_CYCLE  = T_REPLICA - 1;

  // ==========================================================================
  // Reset and clock gate
  // ==========================================================================
  logic rst_q;
  logic reset;
  logic active;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  acq_icg u_icg (
    .clk         (clk),
    .enable      (start | active | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  logic [9:0] cycle;
  logic       stop;
  logic       slot_q;

  assign stop = reset | abort;

  always_ff @(posedge gated_clk) begin
    if (stop) begin
      active <= 1'b0;
      cycle  <= '0;
      done   <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      cycle  <= 10'd1;
      done   <= 1'b0;
    end else if (active && cycle == 10'(LAST_CYCLE)) begin
      active <= 1'b0;
      cycle  <= '0;
      done   <= 1'b0;
    end else if (active) begin
      cycle  <= cycle + 10'd1;
      done   <= (cycle == 10'(LAST_CYCLE - 1));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      slot_q <= slot;
    end
  end

  // ==========================================================================
  // Chip window
  // ==========================================================================
  // Sample n takes chip n - ceil(n / 1024), so words 0, 128, 256 and 384
  // repeat their first chip and every other word takes eight new chips.
  // The next code word waits in the read register until the window moves
  // onto it, and only its first chips are copied ahead of that.
  logic [8:0]   word;
  logic         repeat_first;
  logic [11:0]  chip;
  logic         writing;
  logic         advance;
  logic [63:0]  chips_current;
  logic [6:0]   chips_ahead;
  logic [7:0]   window;
  logic [7:0]   word_chips;
  logic [3:0]   code_pending;

  assign writing      = active && cycle >= 10'(FIRST_WRITE - 1) && cycle < 10'(FIRST_WRITE - 1 + WORDS);
  assign word         = 9'(cycle - 10'(FIRST_WRITE - 1));
  assign repeat_first = word[6:0] == 7'd0;
  assign chip         = {word, 3'd0} - {10'd0, word[8:7]} - {11'd0, !repeat_first};
  assign advance      = writing && ({1'b0, chip[5:0]} + (repeat_first ? 7'd7 : 7'd8)) >= 7'd64;
  assign window       = 8'({chips_ahead, chips_current} >> chip[5:0]);
  assign word_chips   = repeat_first ? {window[6:0], window[0]} : window;

  always_ff @(posedge gated_clk) begin
    if (cycle == 10'd4 || advance) begin
      chips_current <= code_rdata;
    end

    if (cycle == 10'd5 || code_pending[3]) begin
      chips_ahead <= code_rdata[6:0];
    end
  end

  // ==========================================================================
  // Code requests
  // ==========================================================================
  logic       code_request;
  logic [5:0] code_word;

  always_comb begin
    code_request = 1'b0;
    code_word    = 6'd0;
    if (start) begin
      code_request = 1'b1;
    end else if (active && cycle == 10'd1) begin
      code_request = 1'b1;
      code_word    = 6'd1;
    end else if (advance && chip[11:6] < 6'd62) begin
      code_request = 1'b1;
      code_word    = chip[11:6] + 6'd2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stop || !code_request) begin
      code_req_en   <= 1'b0;
      code_req_addr <= '0;
    end else begin
      code_req_en   <= 1'b1;
      code_req_addr <= {start ? slot : slot_q, code_word};
    end

    if (stop) begin
      code_pending <= '0;
    end else begin
      code_pending <= {code_pending[2:0], code_request && cycle > 10'd1};
    end
  end

  // ==========================================================================
  // Work writes
  // ==========================================================================
  // A point is +64 or -64 in its real part, so bit 6 is the write itself and
  // bits 15:7 all carry the chip.
  logic [1:0]      write_q;
  logic [1:0][7:0] address_q;
  logic [1:0][7:0] chips_q;

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (stop || !writing || (^word) != 1'(b)) begin
        write_q[b]   <= 1'b0;
        address_q[b] <= '0;
        chips_q[b]   <= '0;
      end else begin
        write_q[b]   <= 1'b1;
        address_q[b] <= word[8:1];
        chips_q[b]   <= word_chips;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      work_req_en[b]   = write_q[b];
      work_req_we[b]   = write_q[b];
      work_req_addr[b] = address_q[b];
      for (int i = 0; i < 8; i++) begin
        work_req_wdata[b][32 * i +: 32] = {16'd0, {9{chips_q[b][i]}}, write_q[b], 6'd0};
      end
    end
  end

endmodule
