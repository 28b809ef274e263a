module renamer #(
  parameter int FREE_TAGS = 160
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,

  input  logic [2:0]    dec0_valid,
  input  logic [137:0]  dec0_uop,
  input  logic [7:0]    dec0_seq,
  input  logic          dec0_last,
  output logic [2:0]    dec0_uop_credit,
  output logic [2:0]    dec0_block_credit,

  input  logic [2:0]    dec1_valid,
  input  logic [137:0]  dec1_uop,
  input  logic [7:0]    dec1_seq,
  input  logic          dec1_last,
  output logic [2:0]    dec1_uop_credit,
  output logic [2:0]    dec1_block_credit,

  output logic [5:0]    alloc_valid,
  output logic [275:0]  alloc_uop,
  output logic [47:0]   alloc_src1_tag,
  output logic [47:0]   alloc_src2_tag,
  output logic [47:0]   alloc_dst_tag,
  output logic [47:0]   alloc_old_tag,
  output logic [5:0]    alloc_checkpoint,
  output logic          alloc_checkpoint_valid,
  input  logic          alloc_ready,

  input  logic [5:0]    retire_valid,
  input  logic [5:0]    retire_fp,
  input  logic [47:0]   retire_tag,
  input  logic          retire_checkpoint_free,

  input  logic          redirect_valid,
  input  logic [5:0]    redirect_checkpoint,
  input  logic [2:0]    redirect_slot,
  input  logic [7:0]    redirect_seq,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

endmodule
