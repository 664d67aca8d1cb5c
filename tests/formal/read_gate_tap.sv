module read_gate_tap #(
  parameter int WORDS = 512,
  parameter int DATA_BITS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [DATA_BITS-1:0] din,
  output logic [DATA_BITS-1:0] dout,
  output logic [DATA_BITS-1:0] macro_dout,
  input  logic func_off,
  input  logic scan_en,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [$clog2(WORDS)-1:0] bist_addr,
  input  logic [DATA_BITS-1:0] bist_din
);

  if (WORDS == 512 && DATA_BITS == 32) begin : g_512x32
    inb_sram_512x32 dut (.*);
    assign macro_dout = dut.macro_dout;
  end

  if (WORDS == 256 && DATA_BITS == 32) begin : g_256x32
    inb_sram_256x32 dut (.*);
    assign macro_dout = dut.macro_dout;
  end

  if (WORDS == 64 && DATA_BITS == 64) begin : g_64x64
    inb_sram_64x64 dut (.*);
    assign macro_dout = dut.macro_dout;
  end

endmodule
