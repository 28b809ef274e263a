module dependence (
  input  logic [5:0]   slot_valid,
  input  logic [125:0] register_fields,

  output logic [14:0]  src1_writer,
  output logic [14:0]  src2_writer,
  output logic [14:0]  old_writer,
  output logic [5:0]   dst_live,
  output logic [41:0]  tag_select,
  output logic [6:0]   int_count,
  output logic [6:0]   fp_count
);

  // fields of each slot, registers as {index, class}
  logic [5:0] dst_valid;
  logic [5:0] dst_fp;
  logic [5:0] src1_valid;
  logic [5:0] src2_valid;
  logic [5:0] dst_register  [6];
  logic [5:0] src1_register [6];
  logic [5:0] src2_register [6];

  for (genvar k = 0; k < 6; k++) begin : g_field
    assign dst_valid[k]     = slot_valid[k] & register_fields[21*k];
    assign dst_fp[k]        = register_fields[21*k+1];
    assign dst_register[k]  = register_fields[21*k+1 +: 6];
    assign src1_valid[k]    = slot_valid[k] & register_fields[21*k+7];
    assign src1_register[k] = register_fields[21*k+8 +: 6];
    assign src2_valid[k]    = slot_valid[k] & register_fields[21*k+14];
    assign src2_register[k] = register_fields[21*k+15 +: 6];
  end

  // older writers of each lookup, bit j of row k for slot j older than slot k
  logic [5:0] src1_match [6];
  logic [5:0] src2_match [6];
  logic [5:0] old_match  [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 6; j++) begin
        src1_match[k][j] = (j < k) && src1_valid[k] && dst_valid[j] && (src1_register[k] == dst_register[j]);
        src2_match[k][j] = (j < k) && src2_valid[k] && dst_valid[j] && (src2_register[k] == dst_register[j]);
        old_match[k][j]  = (j < k) && dst_valid[k] && dst_valid[j] && (dst_register[k] == dst_register[j]);
      end
    end
  end

  // youngest older writer, one-hot
  logic [5:0] src1_youngest [6];
  logic [5:0] src2_youngest [6];
  logic [5:0] old_youngest  [6];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 6; j++) begin
        src1_youngest[k][j] = src1_match[k][j] & ~|(src1_match[k] >> (j + 1));
        src2_youngest[k][j] = src2_match[k][j] & ~|(src2_match[k] >> (j + 1));
        old_youngest[k][j]  = old_match[k][j] & ~|(old_match[k] >> (j + 1));
      end
    end
  end

  // slot k keeps its k older slots at bit k*(k-1)/2
  for (genvar k = 1; k < 6; k++) begin : g_writer
    assign src1_writer[k*(k-1)/2 +: k] = src1_youngest[k][k-1:0];
    assign src2_writer[k*(k-1)/2 +: k] = src2_youngest[k][k-1:0];
    assign old_writer[k*(k-1)/2 +: k]  = old_youngest[k][k-1:0];
  end

  // a destination that a younger slot writes again leaves no map write
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      dst_live[j] = dst_valid[j];
      for (int k = 0; k < 6; k++) begin
        dst_live[j] = dst_live[j] & ~old_match[k][j];
      end
    end
  end

  // position of each slot in its class, and the group's count of each class, one-hot
  logic [6:0] int_position [7];
  logic [6:0] fp_position  [7];
  logic [5:0] int_write;
  logic [5:0] fp_write;

  assign int_write = dst_valid & ~dst_fp;
  assign fp_write  = dst_valid & dst_fp;

  for (genvar k = 0; k < 7; k++) begin : g_position
    logic [2:0] int_before;
    logic [2:0] fp_before;

    always_comb begin
      int_before = '0;
      fp_before  = '0;
      for (int j = 0; j < k; j++) begin
        int_before = int_before + 3'(int_write[j]);
        fp_before  = fp_before + 3'(fp_write[j]);
      end
    end

    assign int_position[k] = 7'b0000001 << int_before;
    assign fp_position[k]  = 7'b0000001 << fp_before;
  end

  assign int_count = int_position[6];
  assign fp_count  = fp_position[6];

  // slot k selects among head tags 0 to k, integer then FP, at bit k*(k+1)
  for (genvar k = 0; k < 6; k++) begin : g_select
    assign tag_select[k*(k+1) +: k+1]     = {(k+1){int_write[k]}} & int_position[k][k:0];
    assign tag_select[k*(k+1)+k+1 +: k+1] = {(k+1){fp_write[k]}} & fp_position[k][k:0];
  end

endmodule
