// Tag SRAM (fakeram_32x46) with its BIST input mux

module orris_ic_sram_tag (
  input  logic         clk,
  input  logic         bist_select,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [4:0]   func_addr,
  input  logic [45:0]  func_wd,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [4:0]   bist_addr,
  input  logic [45:0]  bist_wd,
  output logic [45:0]  rd
);

  logic         ram_ce;
  logic         ram_we;
  logic [4:0]   ram_addr;
  logic [45:0]  ram_wd;

  assign ram_ce = bist_select ? bist_ce : func_ce;
  assign ram_we = bist_select ? bist_we : func_we;
  assign ram_addr = bist_select ? bist_addr : func_addr;
  assign ram_wd = bist_select ? bist_wd : func_wd;

  fakeram_32x46 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (rd)
  );

endmodule
