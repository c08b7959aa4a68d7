// ============================================================================
// acq_sram_256x256.sv : 256x256 macro with request and read registers
// ============================================================================

module acq_sram_256x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_en,
  input  logic         req_we,
  input  logic [7:0]   req_addr,
  input  logic [255:0] req_wdata,
  output logic [255:0] rdata
);

  // request registers beside the macro
  logic         en_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [255:0] wdata_q;

  always_ff @(posedge clk) begin
    en_q    <= req_en & rst_n;
    we_q    <= req_we;
    addr_q  <= req_addr;
    wdata_q <= req_wdata;
  end

  logic [255:0] macro_rdata;

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (en_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // The macro drives X after any cycle without an enabled read, so the
  // read register loads only in the cycle after one.
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= en_q & ~we_q & rst_n;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
