module renamer #(
  parameter int FREE_TAGS = 128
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

  // resets
  logic reset;
  logic apb_reset;

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  reset_sync u_apb_reset (
    .clk        (apb_clk),
    .reset_in_n (apb_rst_n),
    .test_mode  (test_mode),
    .reset      (apb_reset)
  );

  // the flow rewires these when it stitches the chains
  assign scan_out = '0;

  // control and status
  logic [2:0] group_width;
  logic [2:0] cluster_width;
  logic       control_valid;
  logic [7:0] status_int_free;
  logic [7:0] status_fp_free;
  logic [6:0] status_ckpt_free;
  logic       event_group;
  logic [2:0] event_uops;
  logic       event_stall;
  logic       event_redirect;

  // pipeline control
  logic       stall;
  logic       flush;
  logic [7:0] flush_seq;
  logic       restore_busy;
  logic       hold;

  assign hold = restore_busy | ~control_valid;

  // resources seen by the arbiter
  logic [2:0] int_return;
  logic [2:0] fp_return;
  logic       ckpt_return;
  logic       resource_load;
  logic [7:0] int_free;
  logic [7:0] fp_free;
  logic [6:0] ckpt_free;

  // decode ports
  logic [2:0]   port0_valid;
  logic [137:0] port0_uop;
  logic [7:0]   port0_seq;
  logic         port0_last;
  logic [2:0]   port1_valid;
  logic [137:0] port1_uop;
  logic [7:0]   port1_seq;
  logic         port1_last;
  logic [4:0]   read0_count;
  logic [2:0]   read0_blocks;
  logic [3:0]   bank0_read;
  logic [4:0]   read1_count;
  logic [2:0]   read1_blocks;
  logic [3:0]   bank1_read;

  decode_port u_decode0 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .dec_valid        (dec0_valid),
    .dec_uop          (dec0_uop),
    .dec_seq          (dec0_seq),
    .dec_last         (dec0_last),
    .dec_uop_credit   (dec0_uop_credit),
    .dec_block_credit (dec0_block_credit),
    .read_count       (read0_count),
    .read_blocks      (read0_blocks),
    .port_valid       (port0_valid),
    .port_uop         (port0_uop),
    .port_seq         (port0_seq),
    .port_last        (port0_last)
  );

  decode_port u_decode1 (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .dec_valid        (dec1_valid),
    .dec_uop          (dec1_uop),
    .dec_seq          (dec1_seq),
    .dec_last         (dec1_last),
    .dec_uop_credit   (dec1_uop_credit),
    .dec_block_credit (dec1_block_credit),
    .read_count       (read1_count),
    .read_blocks      (read1_blocks),
    .port_valid       (port1_valid),
    .port_uop         (port1_uop),
    .port_seq         (port1_seq),
    .port_last        (port1_last)
  );

  // block-order queues
  logic         queue0_block_start;
  logic         queue0_seq_hit;
  logic [4:0]   merge0_count;
  logic [4:0]   pending0_present;
  logic [4:0]   pending0_arrival;
  logic         pending0_break;
  logic [4:0]   pending0_linked;
  logic [3:0]   pending0_end;
  logic [3:0]   pending0_int;
  logic [3:0]   pending0_fp;
  logic [3:0]   pending0_branch;
  logic [1:0]   pending0_bank;
  logic         successor0_ready;
  logic [183:0] bank0_data;
  logic         queue1_block_start;
  logic         queue1_seq_hit;
  logic [4:0]   merge1_count;
  logic [4:0]   pending1_present;
  logic [4:0]   pending1_arrival;
  logic         pending1_break;
  logic [4:0]   pending1_linked;
  logic [3:0]   pending1_end;
  logic [3:0]   pending1_int;
  logic [3:0]   pending1_fp;
  logic [3:0]   pending1_branch;
  logic [1:0]   pending1_bank;
  logic         successor1_ready;
  logic [183:0] bank1_data;

  block_queue u_queue0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .flush           (flush),
    .flush_seq       (flush_seq),
    .port_valid      (port0_valid),
    .port_uop        (port0_uop),
    .port_seq        (port0_seq),
    .port_last       (port0_last),
    .other_start     (queue1_block_start),
    .other_seq       (port1_seq),
    .other_hit       (queue1_seq_hit),
    .block_start     (queue0_block_start),
    .seq_hit         (queue0_seq_hit),
    .merge_count     (merge0_count),
    .pending_present (pending0_present),
    .pending_arrival (pending0_arrival),
    .pending_break   (pending0_break),
    .pending_linked  (pending0_linked),
    .pending_end     (pending0_end),
    .pending_int     (pending0_int),
    .pending_fp      (pending0_fp),
    .pending_branch  (pending0_branch),
    .pending_bank    (pending0_bank),
    .successor_ready (successor0_ready),
    .read_count      (read0_count),
    .read_blocks     (read0_blocks),
    .bank_read       (bank0_read),
    .bank_data       (bank0_data)
  );

  block_queue u_queue1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .flush           (flush),
    .flush_seq       (flush_seq),
    .port_valid      (port1_valid),
    .port_uop        (port1_uop),
    .port_seq        (port1_seq),
    .port_last       (port1_last),
    .other_start     (queue0_block_start),
    .other_seq       (port0_seq),
    .other_hit       (queue0_seq_hit),
    .block_start     (queue1_block_start),
    .seq_hit         (queue1_seq_hit),
    .merge_count     (merge1_count),
    .pending_present (pending1_present),
    .pending_arrival (pending1_arrival),
    .pending_break   (pending1_break),
    .pending_linked  (pending1_linked),
    .pending_end     (pending1_end),
    .pending_int     (pending1_int),
    .pending_fp      (pending1_fp),
    .pending_branch  (pending1_branch),
    .pending_bank    (pending1_bank),
    .successor_ready (successor1_ready),
    .read_count      (read1_count),
    .read_blocks     (read1_blocks),
    .bank_read       (bank1_read),
    .bank_data       (bank1_data)
  );

  // ordering arbiter and slot alignment
  logic [5:0]   slot_valid;
  logic [17:0]  slot_bank;
  logic         m_valid;
  logic [5:0]   m_slot_valid;
  logic [275:0] m_uop;

  order_arbiter #(
    .FREE_TAGS (FREE_TAGS)
  ) u_arbiter (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .flush            (flush),
    .hold             (hold),
    .stall            (stall),
    .group_width      (group_width),
    .cluster_width    (cluster_width),
    .int_return       (int_return),
    .fp_return        (fp_return),
    .ckpt_return      (ckpt_return),
    .resource_load    (resource_load),
    .int_free         (int_free),
    .fp_free          (fp_free),
    .ckpt_free        (ckpt_free),
    .pending0_present (pending0_present),
    .pending0_arrival (pending0_arrival),
    .pending0_break   (pending0_break),
    .pending0_linked  (pending0_linked),
    .pending0_end     (pending0_end),
    .pending0_int     (pending0_int),
    .pending0_fp      (pending0_fp),
    .pending0_branch  (pending0_branch),
    .pending0_bank    (pending0_bank),
    .successor0_ready (successor0_ready),
    .merge0_count     (merge0_count),
    .pending1_present (pending1_present),
    .pending1_arrival (pending1_arrival),
    .pending1_break   (pending1_break),
    .pending1_linked  (pending1_linked),
    .pending1_end     (pending1_end),
    .pending1_int     (pending1_int),
    .pending1_fp      (pending1_fp),
    .pending1_branch  (pending1_branch),
    .pending1_bank    (pending1_bank),
    .successor1_ready (successor1_ready),
    .merge1_count     (merge1_count),
    .read0_count      (read0_count),
    .read0_blocks     (read0_blocks),
    .bank0_read       (bank0_read),
    .read1_count      (read1_count),
    .read1_blocks     (read1_blocks),
    .bank1_read       (bank1_read),
    .slot_valid       (slot_valid),
    .slot_bank        (slot_bank)
  );

  slot_align u_align (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .flush        (flush),
    .stall        (stall),
    .slot_valid   (slot_valid),
    .slot_bank    (slot_bank),
    .bank0_data   (bank0_data),
    .bank1_data   (bank1_data),
    .m_valid      (m_valid),
    .m_slot_valid (m_slot_valid),
    .m_uop        (m_uop)
  );

  // map table
  logic [47:0]  src1_map_tag;
  logic [47:0]  src2_map_tag;
  logic [47:0]  old_map_tag;
  logic         map_write;
  logic [5:0]   map_write_slot;
  logic [35:0]  map_write_index;
  logic [47:0]  map_write_tag;
  logic         restore_load;
  logic [255:0] restore_int_row;
  logic [255:0] restore_fp_row;
  logic [255:0] map_int_row;
  logic [255:0] map_fp_row;

  map_table u_map_table (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .stall           (stall),
    .m_uop           (m_uop),
    .src1_map_tag    (src1_map_tag),
    .src2_map_tag    (src2_map_tag),
    .old_map_tag     (old_map_tag),
    .map_write       (map_write),
    .map_write_slot  (map_write_slot),
    .map_write_index (map_write_index),
    .map_write_tag   (map_write_tag),
    .restore_load    (restore_load),
    .restore_int_row (restore_int_row),
    .restore_fp_row  (restore_fp_row),
    .map_int_row     (map_int_row),
    .map_fp_row      (map_fp_row)
  );

  // rename stage
  logic         replay_write;
  logic [41:0]  replay_dest;
  logic [47:0]  int_head_tags;
  logic [47:0]  fp_head_tags;
  logic [5:0]   checkpoint_index;
  logic [6:0]   int_pop;
  logic [6:0]   fp_pop;
  logic         checkpoint_take;
  logic [41:0]  checkpoint_dest;
  logic [5:0]   group_valid;
  logic [275:0] group_uop;
  logic [47:0]  group_src1_tag;
  logic [47:0]  group_src2_tag;
  logic [47:0]  group_dst_tag;
  logic [47:0]  group_old_tag;
  logic [5:0]   group_checkpoint;
  logic         group_checkpoint_valid;

  rename_stage u_rename_stage (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .stall                  (stall),
    .flush                  (flush),
    .m_slot_valid           (m_slot_valid),
    .m_uop                  (m_uop),
    .restore_load           (restore_load),
    .replay_write           (replay_write),
    .replay_dest            (replay_dest),
    .src1_map_tag           (src1_map_tag),
    .src2_map_tag           (src2_map_tag),
    .old_map_tag            (old_map_tag),
    .int_head_tags          (int_head_tags),
    .fp_head_tags           (fp_head_tags),
    .checkpoint_index       (checkpoint_index),
    .map_write              (map_write),
    .map_write_slot         (map_write_slot),
    .map_write_index        (map_write_index),
    .map_write_tag          (map_write_tag),
    .int_pop                (int_pop),
    .fp_pop                 (fp_pop),
    .checkpoint_take        (checkpoint_take),
    .checkpoint_dest        (checkpoint_dest),
    .group_valid            (group_valid),
    .group_uop              (group_uop),
    .group_src1_tag         (group_src1_tag),
    .group_src2_tag         (group_src2_tag),
    .group_dst_tag          (group_dst_tag),
    .group_old_tag          (group_old_tag),
    .group_checkpoint       (group_checkpoint),
    .group_checkpoint_valid (group_checkpoint_valid)
  );

  // free lists
  logic [7:0] int_head;
  logic [7:0] fp_head;
  logic [7:0] restore_int_head;
  logic [7:0] restore_fp_head;

  free_list #(
    .FREE_TAGS (FREE_TAGS),
    .FP_CLASS  (1'b0)
  ) u_int_list (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .retire_valid       (retire_valid),
    .retire_fp          (retire_fp),
    .retire_tag         (retire_tag),
    .pop_select         (int_pop),
    .head_load          (flush),
    .head_load_position (restore_int_head),
    .count_load         (restore_load),
    .head_tags          (int_head_tags),
    .head_position      (int_head),
    .return_count       (int_return),
    .free_total         (int_free),
    .status_free        (status_int_free)
  );

  free_list #(
    .FREE_TAGS (FREE_TAGS),
    .FP_CLASS  (1'b1)
  ) u_fp_list (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .retire_valid       (retire_valid),
    .retire_fp          (retire_fp),
    .retire_tag         (retire_tag),
    .pop_select         (fp_pop),
    .head_load          (flush),
    .head_load_position (restore_fp_head),
    .count_load         (restore_load),
    .head_tags          (fp_head_tags),
    .head_position      (fp_head),
    .return_count       (fp_return),
    .free_total         (fp_free),
    .status_free        (status_fp_free)
  );

  // checkpoints and redirect
  checkpoint u_checkpoint (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .redirect_valid         (redirect_valid),
    .redirect_checkpoint    (redirect_checkpoint),
    .redirect_slot          (redirect_slot),
    .redirect_seq           (redirect_seq),
    .retire_checkpoint_free (retire_checkpoint_free),
    .checkpoint_take        (checkpoint_take),
    .checkpoint_dest        (checkpoint_dest),
    .int_head               (int_head),
    .fp_head                (fp_head),
    .map_int_row            (map_int_row),
    .map_fp_row             (map_fp_row),
    .checkpoint_index       (checkpoint_index),
    .flush                  (flush),
    .flush_seq              (flush_seq),
    .restore_busy           (restore_busy),
    .restore_load           (restore_load),
    .replay_write           (replay_write),
    .resource_load          (resource_load),
    .restore_int_row        (restore_int_row),
    .restore_fp_row         (restore_fp_row),
    .restore_int_head       (restore_int_head),
    .restore_fp_head        (restore_fp_head),
    .replay_dest            (replay_dest),
    .ckpt_return            (ckpt_return),
    .ckpt_free              (ckpt_free),
    .status_ckpt_free       (status_ckpt_free),
    .event_redirect         (event_redirect)
  );

  // allocate port
  alloc_port u_alloc_port (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .flush                  (flush),
    .group_valid            (group_valid),
    .group_uop              (group_uop),
    .group_src1_tag         (group_src1_tag),
    .group_src2_tag         (group_src2_tag),
    .group_dst_tag          (group_dst_tag),
    .group_old_tag          (group_old_tag),
    .group_checkpoint       (group_checkpoint),
    .group_checkpoint_valid (group_checkpoint_valid),
    .alloc_ready            (alloc_ready),
    .alloc_valid            (alloc_valid),
    .alloc_uop              (alloc_uop),
    .alloc_src1_tag         (alloc_src1_tag),
    .alloc_src2_tag         (alloc_src2_tag),
    .alloc_dst_tag          (alloc_dst_tag),
    .alloc_old_tag          (alloc_old_tag),
    .alloc_checkpoint       (alloc_checkpoint),
    .alloc_checkpoint_valid (alloc_checkpoint_valid),
    .stall                  (stall),
    .event_group            (event_group),
    .event_uops             (event_uops),
    .event_stall            (event_stall)
  );

  // registers on the APB clock
  apb_regs u_apb_regs (
    .apb_clk          (apb_clk),
    .apb_reset        (apb_reset),
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .group_width      (group_width),
    .cluster_width    (cluster_width),
    .control_valid    (control_valid),
    .status_int_free  (status_int_free),
    .status_fp_free   (status_fp_free),
    .status_ckpt_free (status_ckpt_free),
    .restore_busy     (restore_busy),
    .event_group      (event_group),
    .event_uops       (event_uops),
    .event_stall      (event_stall),
    .event_redirect   (event_redirect)
  );

endmodule
