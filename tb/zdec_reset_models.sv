// Four-state models for the reset check's gate-level netlist: its flip-flop and the four SRAM macros
`timescale 1ns / 1ps

// A clock edge through an unknown clock gate enable (0 to x) may or may not load D, so the bits in which D and Q
// differ become unknown. Icarus would otherwise load D on any edge out of 0.
module zdec_reset_flop (
  input  logic C,
  input  logic D,
  output logic Q
);

  always @(posedge C)
    Q <= C === 1'b1 ? D : Q === D ? Q : 1'bx;

endmodule

// Single-port macro. An access with an unknown enable or address merges the old and new words, so that only
// the bits on which both agree stay known.
module zdec_reset_sram #(
  parameter int ADDRESS_BITS = 6,
  parameter int BITS = 64
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [BITS-1:0]         wd_in,
  output logic [BITS-1:0]         rd_out
);

  logic [BITS-1:0] memory [2**ADDRESS_BITS];

  always @(posedge clk) begin
    if (ce_in !== 1'b0)
      rd_out <= ce_in ? memory[addr_in] : rd_out;

    if (ce_in !== 1'b0 && we_in !== 1'b0)
      for (int word = 0; word < 2**ADDRESS_BITS; word++)
        if ((addr_in == word) !== 1'b0)
          memory[word] <= ce_in && we_in && addr_in == word ? wd_in : memory[word];
  end

endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  zdec_reset_sram #(.ADDRESS_BITS(6), .BITS(256)) u_model (.*);

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  zdec_reset_sram #(.ADDRESS_BITS(8), .BITS(64)) u_model (.*);

endmodule

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  zdec_reset_sram #(.ADDRESS_BITS(6), .BITS(28)) u_model (.*);

endmodule

// Register file with one write and one read port
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  always @(posedge wclk)
    if (wen_in !== 1'b0)
      for (int word = 0; word < 64; word++)
        if ((waddr_in == word) !== 1'b0)
          memory[word] <= wen_in && waddr_in == word ? memory[word] & ~wmask_in | wdata_in & wmask_in
                                                     : memory[word];

  always @(posedge rclk)
    if (ren_in !== 1'b0)
      rdata_out <= ren_in ? memory[raddr_in] : rdata_out;

endmodule
