// Two-port SRAM wrapper: port A writes, port B reads.
module txp_sram_tp #(
  parameter int WORDS = 256,
  parameter int WIDTH = 32,
  parameter bit INVERTED_LAUNCH = 1'b0,   // relaunch the macro inputs on the falling edge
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

  logic                 macro_write;
  logic [ADDR_BITS-1:0] macro_write_address;
  logic [WIDTH-1:0]     macro_write_data;
  logic                 macro_read;
  logic [ADDR_BITS-1:0] macro_read_address;

  // INPUT LAUNCH
  if (INVERTED_LAUNCH) begin : g_inverted
    always_ff @(negedge clk) begin
      macro_write         <= write;
      macro_write_address <= write_address;
      macro_write_data    <= write_data;
      macro_read          <= read;
      macro_read_address  <= read_address;
    end
  end else begin : g_direct
    assign macro_write         = write;
    assign macro_write_address = write_address;
    assign macro_write_data    = write_data;
    assign macro_read          = read;
    assign macro_read_address  = read_address;
  end

  // MACRO
  if (WORDS == 256 && WIDTH == 32) begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_write),
      .A_WEN       (macro_write),
      .A_REN       (1'b0),
      .A_ADDR      (macro_write_address),
      .A_DIN       (macro_write_data),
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
      .B_MEN       (macro_read),
      .B_WEN       (1'b0),
      .B_REN       (macro_read),
      .B_ADDR      (macro_read_address),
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
      .A_MEN       (macro_write),
      .A_WEN       (macro_write),
      .A_REN       (1'b0),
      .A_ADDR      (macro_write_address),
      .A_DIN       (macro_write_data),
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
      .B_MEN       (macro_read),
      .B_WEN       (1'b0),
      .B_REN       (macro_read),
      .B_ADDR      (macro_read_address),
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
