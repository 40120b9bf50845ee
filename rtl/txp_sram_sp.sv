// Single-port SRAM wrapper around the kit's 1P macros.
module txp_sram_sp #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 select,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] address,
  input  logic [WIDTH-1:0]     write_data,
  output logic [WIDTH-1:0]     read_data
);

  // MACRO
  if (WORDS == 256 && WIDTH == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (select),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WORDS == 256 && WIDTH == 48) begin : g_256x48
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (select),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WORDS == 64 && WIDTH == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (select),
      .A_WEN       (write),
      .A_REN       (~write),
      .A_ADDR      (address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}})
    );
  end

endmodule
