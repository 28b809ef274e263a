module rename_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         flush,

  input  logic [5:0]   m_slot_valid,
  input  logic [275:0] m_uop,

  input  logic         restore_load,
  input  logic         replay_write,
  input  logic [41:0]  replay_dest,

  input  logic [47:0]  src1_map_tag,
  input  logic [47:0]  src2_map_tag,
  input  logic [47:0]  old_map_tag,
  input  logic [47:0]  int_head_tags,
  input  logic [47:0]  fp_head_tags,
  input  logic [5:0]   checkpoint_index,

  output logic         map_write,
  output logic [5:0]   map_write_slot,
  output logic [35:0]  map_write_index,
  output logic [47:0]  map_write_tag,
  output logic [6:0]   int_pop,
  output logic [6:0]   fp_pop,
  output logic         checkpoint_take,
  output logic [41:0]  checkpoint_dest,

  output logic [5:0]   group_valid,
  output logic [275:0] group_uop,
  output logic [47:0]  group_src1_tag,
  output logic [47:0]  group_src2_tag,
  output logic [47:0]  group_dst_tag,
  output logic [47:0]  group_old_tag,
  output logic [5:0]   group_checkpoint,
  output logic         group_checkpoint_valid
);

  // register fields and pass-through payload of each slot
  logic [125:0] m_fields;
  logic [149:0] m_payload;
  logic [125:0] replay_fields;

  for (genvar k = 0; k < 6; k++) begin : g_split
    assign m_fields[21*k +: 21]      = m_uop[46*k +: 21];
    assign m_payload[25*k +: 25]     = m_uop[46*k+21 +: 25];
    assign replay_fields[21*k +: 21] = {14'b0, replay_dest[7*k +: 7]};
  end

  // group checks
  logic [14:0] check_src1_writer;
  logic [14:0] check_src2_writer;
  logic [14:0] check_old_writer;
  logic [5:0]  check_dst_live;
  logic [41:0] check_tag_select;
  logic [6:0]  check_int_count;
  logic [6:0]  check_fp_count;

  dependence u_dependence (
    .slot_valid      (m_slot_valid),
    .register_fields (m_fields),
    .src1_writer     (check_src1_writer),
    .src2_writer     (check_src2_writer),
    .old_writer      (check_old_writer),
    .dst_live        (check_dst_live),
    .tag_select      (check_tag_select),
    .int_count       (check_int_count),
    .fp_count        (check_fp_count)
  );

  // the restore replays the recorded destinations through the same checks, selected late so
  // that the restore strobe stays off the compare paths
  logic [5:0]  replay_dst_live;
  logic [41:0] replay_tag_select;
  logic [6:0]  replay_int_count;
  logic [6:0]  replay_fp_count;

  dependence u_replay_dependence (
    .slot_valid      (6'b111111),
    .register_fields (replay_fields),
    .src1_writer     (),
    .src2_writer     (),
    .old_writer      (),
    .dst_live        (replay_dst_live),
    .tag_select      (replay_tag_select),
    .int_count       (replay_int_count),
    .fp_count        (replay_fp_count)
  );

  // n registers
  logic         n_clock;
  logic [5:0]   n_slot_valid;
  logic [125:0] n_fields;
  logic [149:0] n_payload;
  logic [14:0]  n_writer [3];
  logic [5:0]   n_dst_live;
  logic [41:0]  n_tag_select;
  logic [6:0]   n_int_count;
  logic [6:0]   n_fp_count;

  clock_gate u_n_gate (
    .clk         (clk),
    .enable      (reset | flush | restore_load | ~stall),
    .test_enable (scan_en),
    .gated_clk   (n_clock)
  );

  always_ff @(posedge n_clock) begin
    if (reset | flush) begin
      n_slot_valid <= '0;
    end
    else begin
      n_slot_valid <= m_slot_valid;
    end
    if (restore_load) begin
      n_fields     <= replay_fields;
      n_dst_live   <= replay_dst_live;
      n_tag_select <= replay_tag_select;
      n_int_count  <= replay_int_count;
      n_fp_count   <= replay_fp_count;
    end
    else begin
      n_fields     <= m_fields;
      n_dst_live   <= check_dst_live;
      n_tag_select <= check_tag_select;
      n_int_count  <= check_int_count;
      n_fp_count   <= check_fp_count;
    end
    n_payload   <= m_payload;
    n_writer[0] <= check_src1_writer;
    n_writer[1] <= check_src2_writer;
    n_writer[2] <= check_old_writer;
  end

  // firing
  logic fire;

  assign fire      = n_slot_valid[0] & ~stall & ~flush;
  assign map_write = fire | replay_write;

  // new tags from the registered heads
  logic [7:0] new_tag [6];

  for (genvar k = 0; k < 6; k++) begin : g_new_tag
    always_comb begin
      new_tag[k] = '0;
      for (int i = 0; i <= k; i++) begin
        new_tag[k] = new_tag[k] | ({8{n_tag_select[k*(k+1)+i]}} & int_head_tags[8*i +: 8]);
        new_tag[k] = new_tag[k] | ({8{n_tag_select[k*(k+1)+k+1+i]}} & fp_head_tags[8*i +: 8]);
      end
    end
  end

  // previous group
  logic       prev_clock;
  logic [5:0] prev_live;
  logic [5:0] prev_register [6];
  logic [7:0] prev_tag      [6];

  clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (reset | flush | fire),
    .test_enable (scan_en),
    .gated_clk   (prev_clock)
  );

  always_ff @(posedge prev_clock) begin
    if (reset | flush) begin
      prev_live <= '0;
    end
    else begin
      prev_live <= n_dst_live;
    end
    for (int k = 0; k < 6; k++) begin
      prev_register[k] <= n_fields[21*k+1 +: 6];
      prev_tag[k]      <= new_tag[k];
    end
  end

  // source and old tags, youngest older slot first, then the previous group, then the map
  for (genvar k = 0; k < 6; k++) begin : g_lookup
    logic [2:0] lookup_valid;
    logic [5:0] lookup_register [3];
    logic [7:0] map_tag         [3];
    logic [7:0] tag             [3];

    assign lookup_valid[0]    = n_slot_valid[k] & n_fields[21*k+7];
    assign lookup_valid[1]    = n_slot_valid[k] & n_fields[21*k+14];
    assign lookup_valid[2]    = n_slot_valid[k] & n_fields[21*k];
    assign lookup_register[0] = n_fields[21*k+8 +: 6];
    assign lookup_register[1] = n_fields[21*k+15 +: 6];
    assign lookup_register[2] = n_fields[21*k+1 +: 6];
    assign map_tag[0]         = src1_map_tag[8*k +: 8];
    assign map_tag[1]         = src2_map_tag[8*k +: 8];
    assign map_tag[2]         = old_map_tag[8*k +: 8];

    always_comb begin
      for (int s = 0; s < 3; s++) begin
        logic       intra_hit;
        logic [7:0] intra_tag;
        logic       prev_hit;
        logic [7:0] prev_select;
        logic       prev_match;

        intra_hit   = 1'b0;
        intra_tag   = '0;
        prev_hit    = 1'b0;
        prev_select = '0;
        for (int j = 0; j < k; j++) begin
          intra_hit = intra_hit | n_writer[s][k*(k-1)/2+j];
          intra_tag = intra_tag | ({8{n_writer[s][k*(k-1)/2+j]}} & new_tag[j]);
        end
        for (int j = 0; j < 6; j++) begin
          prev_match  = prev_live[j] & (prev_register[j] == lookup_register[s]);
          prev_hit    = prev_hit | prev_match;
          prev_select = prev_select | ({8{prev_match}} & prev_tag[j]);
        end
        if (intra_hit) begin
          tag[s] = intra_tag;
        end
        else if (prev_hit) begin
          tag[s] = prev_select;
        end
        else begin
          tag[s] = map_tag[s];
        end
      end
    end

    assign group_src1_tag[8*k +: 8] = {8{fire & lookup_valid[0]}} & tag[0];
    assign group_src2_tag[8*k +: 8] = {8{fire & lookup_valid[1]}} & tag[1];
    assign group_old_tag[8*k +: 8]  = {8{fire & lookup_valid[2]}} & tag[2];
    assign group_dst_tag[8*k +: 8]  = {8{fire}} & new_tag[k];
    assign group_uop[46*k +: 46]    = {46{group_valid[k]}} & {n_payload[25*k +: 25], n_fields[21*k +: 21]};

    assign map_write_index[6*k +: 6] = {n_fields[21*k+1], n_fields[21*k+2 +: 5]};
    assign map_write_tag[8*k +: 8]   = new_tag[k];
    assign checkpoint_dest[7*k +: 7] = {n_fields[21*k+1 +: 6], lookup_valid[2]};
  end

  // group out, map write and allocation
  logic [5:0] branch;

  for (genvar k = 0; k < 6; k++) begin : g_branch
    assign branch[k] = n_slot_valid[k] & n_payload[25*k];
  end

  assign group_valid            = {6{fire}} & n_slot_valid;
  assign checkpoint_take        = fire & (|branch);
  assign group_checkpoint       = {6{checkpoint_take}} & checkpoint_index;
  assign group_checkpoint_valid = checkpoint_take;

  assign map_write_slot = n_dst_live;
  assign int_pop        = map_write ? n_int_count : 7'b0000001;
  assign fp_pop         = map_write ? n_fp_count : 7'b0000001;

endmodule
