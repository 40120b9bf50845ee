// Two-port SRAM wrapper: port A writes, port B reads.
module txp_sram_tp #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32,
  localparam int ADDR_BITS = $clog2(WORDS)
) (
  input  logic                 clk,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]     write_data,
  input  logic                 read,
  input  logic [ADDR_BITS-1:0] read_address,
  output logic [WIDTH-1:0]     read_data
);

  // MACRO
  if (WORDS == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write),
      .A_WEN       (write),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (clk),
      .B_MEN       (read),
      .B_WEN       (1'b0),
      .B_REN       (read),
      .B_ADDR      (read_address),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        ({WIDTH{1'b0}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end else if (WORDS == 256 && WIDTH == 16) begin : g_256x16
    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write),
      .A_WEN       (write),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({WIDTH{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .A_BIST_DIN  ({WIDTH{1'b0}}),
      .A_BIST_BM   ({WIDTH{1'b0}}),
      .B_CLK       (clk),
      .B_MEN       (read),
      .B_WEN       (1'b0),
      .B_REN       (read),
      .B_ADDR      (read_address),
      .B_DIN       ({WIDTH{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        ({WIDTH{1'b0}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ({ADDR_BITS{1'b0}}),
      .B_BIST_DIN  ({WIDTH{1'b0}}),
      .B_BIST_BM   ({WIDTH{1'b0}})
    );
  end

endmodule
