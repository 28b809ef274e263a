module order_arbiter #(
  parameter int FREE_TAGS = 128
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        hold,
  input  logic        stall,
  input  logic [2:0]  group_width,
  input  logic [2:0]  cluster_width,

  input  logic [2:0]  int_return,
  input  logic [2:0]  fp_return,
  input  logic        ckpt_return,
  input  logic        resource_load,
  input  logic [7:0]  int_free,
  input  logic [7:0]  fp_free,
  input  logic [6:0]  ckpt_free,

  input  logic [4:0]  pending0_present,
  input  logic [4:0]  pending0_arrival,
  input  logic        pending0_break,
  input  logic [4:0]  pending0_linked,
  input  logic [3:0]  pending0_end,
  input  logic [3:0]  pending0_int,
  input  logic [3:0]  pending0_fp,
  input  logic [3:0]  pending0_branch,
  input  logic [1:0]  pending0_bank,
  input  logic        successor0_ready,
  output logic [4:0]  merge0_count,

  input  logic [4:0]  pending1_present,
  input  logic [4:0]  pending1_arrival,
  input  logic        pending1_break,
  input  logic [4:0]  pending1_linked,
  input  logic [3:0]  pending1_end,
  input  logic [3:0]  pending1_int,
  input  logic [3:0]  pending1_fp,
  input  logic [3:0]  pending1_branch,
  input  logic [1:0]  pending1_bank,
  input  logic        successor1_ready,
  output logic [4:0]  merge1_count,

  output logic [4:0]  read0_count,
  output logic [2:0]  read0_blocks,
  output logic [3:0]  bank0_read,
  output logic [4:0]  read1_count,
  output logic [2:0]  read1_blocks,
  output logic [3:0]  bank1_read,

  output logic [5:0]  slot_valid,
  output logic [17:0] slot_bank
);

  // order list
  logic [11:0] order_valid;
  logic [11:0] order_cluster;
  logic [11:0] order_int;
  logic [11:0] order_fp;
  logic [11:0] order_branch;
  logic [11:0] order_end;
  logic [1:0]  order_bank [12];
  logic        tail_cluster;
  logic        tail_end;

  logic [7:0]  avail_int;
  logic [7:0]  avail_fp;
  logic [6:0]  avail_ckpt;

  // set bits up to position last, as a thermometer
  function automatic logic [6:0] at_least(input logic [11:0] bits, input int last);
    logic [6:0] count;
    count = 7'b0000001;
    for (int i = 0; i <= last; i++) begin
      count = count | ({count[5:0], 1'b0} & {7{bits[i]}});
    end
    return count;
  endfunction

  // group formation
  logic [6:0] int_room;
  logic [6:0] fp_room;
  logic [6:0] cluster_room;
  logic [5:0] fits;
  logic [5:0] take;
  logic [6:0] size;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      int_room[k]     = avail_int >= 8'(k);
      fp_room[k]      = avail_fp >= 8'(k);
      cluster_room[k] = {1'b0, cluster_width} >= 4'(k);
    end
    for (int p = 0; p < 6; p++) begin
      logic [6:0] ints;
      logic [6:0] fps;
      logic [6:0] same;
      ints = at_least(order_int, p);
      fps  = at_least(order_fp, p);
      same = order_cluster[p] ? at_least(order_cluster, p) : at_least(~order_cluster, p);
      fits[p] = order_valid[p] && (3'(p) < group_width)
                && ((same & ~cluster_room) == 7'd0)
                && ((ints & ~int_room) == 7'd0)
                && ((fps & ~fp_room) == 7'd0)
                && (((order_branch & 12'((1 << (p + 1)) - 1)) == 12'd0) || (avail_ckpt != 7'd0));
    end
  end

  always_comb begin
    logic running;
    running = !hold && !stall;
    for (int p = 0; p < 6; p++) begin
      running = running && fits[p];
      take[p] = running;
    end
    size[0] = !take[0];
    for (int m = 1; m < 6; m++) begin
      size[m] = take[m-1] && !take[m];
    end
    size[6] = take[5];
  end

  // reads and resources of each group size
  logic [6:0] used_int;
  logic [6:0] used_fp;
  logic       used_ckpt;

  always_comb begin
    read0_count  = 5'd0;
    read1_count  = 5'd0;
    read0_blocks = 3'd0;
    read1_blocks = 3'd0;
    used_int     = 7'd0;
    used_fp      = 7'd0;
    used_ckpt    = 1'b0;
    for (int m = 1; m < 7; m++) begin
      logic [6:0] zeros;
      logic [6:0] ones;
      logic [2:0] ends0;
      logic [2:0] ends1;
      logic [6:0] ints;
      logic [6:0] fps;
      zeros = at_least(~order_cluster, m - 1);
      ones  = at_least(order_cluster, m - 1);
      ints  = at_least(order_int, m - 1);
      fps   = at_least(order_fp, m - 1);
      for (int k = 0; k < 5; k++) begin
        read0_count[k] = read0_count[k] || (size[m] && zeros[k] && !zeros[k+1]);
        read1_count[k] = read1_count[k] || (size[m] && ones[k] && !ones[k+1]);
      end
      for (int k = 0; k < 7; k++) begin
        used_int[k] = used_int[k] || (size[m] && ints[k] && ((k == 6) || !ints[(k+1)%7]));
        used_fp[k]  = used_fp[k] || (size[m] && fps[k] && ((k == 6) || !fps[(k+1)%7]));
      end
      ends0 = 3'd0;
      ends1 = 3'd0;
      for (int q = 0; q < m; q++) begin
        ends0 = ends0 + 3'(order_end[q] && !order_cluster[q]);
        ends1 = ends1 + 3'(order_end[q] && order_cluster[q]);
      end
      read0_blocks = read0_blocks | ({3{size[m]}} & ends0);
      read1_blocks = read1_blocks | ({3{size[m]}} & ends1);
      used_ckpt    = used_ckpt || (size[m] && ((order_branch & 12'((1 << m) - 1)) != 12'd0));
    end
    read0_count[0] = read0_count[0] || size[0];
    read1_count[0] = read1_count[0] || size[0];
    used_int[0]    = used_int[0] || size[0];
    used_fp[0]     = used_fp[0] || size[0];
  end

  // bank reads and slots
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank0_read[b] = 1'b0;
      bank1_read[b] = 1'b0;
      for (int p = 0; p < 6; p++) begin
        bank0_read[b] = bank0_read[b] || (take[p] && !order_cluster[p] && (order_bank[p] == 2'(b)));
        bank1_read[b] = bank1_read[b] || (take[p] && order_cluster[p] && (order_bank[p] == 2'(b)));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      slot_valid[p]       = take[p];
      slot_bank[3*p +: 3] = {order_cluster[p], order_bank[p]};
    end
  end

  // free tags and checkpoints
  logic [7:0] int_sum;
  logic [7:0] fp_sum;
  logic [6:0] ckpt_sum;
  logic [7:0] int_next;
  logic [7:0] fp_next;

  assign int_sum  = avail_int + {5'd0, int_return};
  assign fp_sum   = avail_fp + {5'd0, fp_return};
  assign ckpt_sum = avail_ckpt + {6'd0, ckpt_return};

  always_comb begin
    int_next = 8'd0;
    fp_next  = 8'd0;
    for (int k = 0; k < 7; k++) begin
      int_next = int_next | ({8{used_int[k]}} & (int_sum - 8'(k)));
      fp_next  = fp_next | ({8{used_fp[k]}} & (fp_sum - 8'(k)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      avail_int  <= 8'(FREE_TAGS);
      avail_fp   <= 8'(FREE_TAGS);
      avail_ckpt <= 7'd64;
    end else if (resource_load) begin
      avail_int  <= int_free;
      avail_fp   <= fp_free;
      avail_ckpt <= ckpt_free;
    end else begin
      avail_int  <= int_next;
      avail_fp   <= fp_next;
      avail_ckpt <= used_ckpt ? ckpt_sum - 7'd1 : ckpt_sum;
    end
  end

  // pending streams
  logic [4:0] present [2];
  logic [4:0] arrival [2];
  logic       arrival_break [2];
  logic [4:0] early_linked [2];
  logic [4:0] linked [2];
  logic [3:0] ends [2];
  logic [3:0] ints [2];
  logic [3:0] fps [2];
  logic [3:0] branches [2];
  logic [1:0] bank_base [2];
  logic       successor [2];

  assign present[0]       = pending0_present;
  assign arrival[0]       = pending0_arrival;
  assign arrival_break[0] = pending0_break;
  assign early_linked[0]  = pending0_linked;
  assign ends[0]          = pending0_end;
  assign ints[0]          = pending0_int;
  assign fps[0]           = pending0_fp;
  assign branches[0]      = pending0_branch;
  assign bank_base[0]     = pending0_bank;
  assign successor[0]     = successor0_ready;
  assign present[1]       = pending1_present;
  assign arrival[1]       = pending1_arrival;
  assign arrival_break[1] = pending1_break;
  assign early_linked[1]  = pending1_linked;
  assign ends[1]          = pending1_end;
  assign ints[1]          = pending1_int;
  assign fps[1]           = pending1_fp;
  assign branches[1]      = pending1_branch;
  assign bank_base[1]     = pending1_bank;
  assign successor[1]     = successor1_ready;

  // runs of each stream. the tail's cluster counts a break before its first entry. the break ahead
  // of an arriving block shifts the finished count instead of entering the chain
  logic [4:0] run [2][4];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [4:0] count;
      logic       counted;
      count   = 5'b00001;
      counted = (c == int'(tail_cluster)) || !arrival[c][0];
      for (int j = 0; j < 5; j++) begin
        logic first_arrival;
        first_arrival = arrival[c][j] && ((j == 0) || !arrival[c][(j+4)%5]);
        linked[c][j]  = early_linked[c][j] && !(arrival_break[c] && first_arrival);
      end
      for (int j = 0; j < 4; j++) begin
        if ((j > 0) || (c == int'(tail_cluster))) begin
          count = count | ({count[3:0], 1'b0} & {5{!early_linked[c][j]}});
        end
        run[c][j] = (arrival_break[c] && arrival[c][j] && counted) ? {count[3:0], 1'b1} : count;
      end
    end
  end

  // place of each entry among the appended ones
  logic [3:0] ahead [2][4];
  logic [5:0] place [2][4];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 4; i++) begin
          if (c == int'(tail_cluster)) begin
            ahead[c][j][i] = present[1-c][i] && ((run[c][j] & ~run[1-c][i]) != 5'd0);
          end else begin
            ahead[c][j][i] = present[1-c][i] && ((run[1-c][i] & ~run[c][j]) == 5'd0);
          end
        end
        for (int p = 0; p < 6; p++) begin
          if ((p < j) || (p > j + 4)) begin
            place[c][j][p] = 1'b0;
          end else if (p == j) begin
            place[c][j][p] = present[c][j] && !ahead[c][j][0];
          end else if (p == j + 4) begin
            place[c][j][p] = present[c][j] && ahead[c][j][3];
          end else begin
            place[c][j][p] = present[c][j] && ahead[c][j][(p-j-1)%4] && !ahead[c][j][(p-j)%4];
          end
        end
      end
    end
  end

  // a run stops the merge when it ends without a legal switch, and so does a fourth entry whose run
  // goes on past the window
  logic       head_stop;
  logic [3:0] stop_after [2];
  logic [5:0] stopped;
  logic [5:0] list_room;

  always_comb begin
    head_stop = !(present[tail_cluster][0] && linked[tail_cluster][0])
                && !(tail_end && present[!tail_cluster][0]
                     && (present[tail_cluster][0] || successor[tail_cluster]));
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < 4; e++) begin
        logic run_end;
        logic other_left;
        logic switch_ok;
        run_end          = !(present[c][e+1] && linked[c][e+1]);
        other_left       = (present[1-c][3:0] & ~ahead[c][e]) != 4'd0;
        switch_ok        = ends[c][e] && other_left && (present[c][e+1] || successor[c]);
        stop_after[c][e] = present[c][e] && (run_end ? !switch_ok : (e == 3));
      end
    end
    stopped = {6{head_stop}};
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < 4; e++) begin
        for (int p = 1; p < 6; p++) begin
          stopped[p] = stopped[p] || (stop_after[c][e] && ((place[c][e] & 6'((1 << p) - 1)) != 6'd0));
        end
      end
    end
    for (int p = 0; p < 6; p++) begin
      list_room[p] = !order_valid[11-p];
    end
  end

  // appended entries
  logic [5:0] append_valid;
  logic [5:0] append_cluster;
  logic [5:0] append_int;
  logic [5:0] append_fp;
  logic [5:0] append_branch;
  logic [5:0] append_end;
  logic [1:0] append_bank [6];
  logic [5:0] append_keep;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      append_valid[p]   = 1'b0;
      append_cluster[p] = 1'b0;
      append_int[p]     = 1'b0;
      append_fp[p]      = 1'b0;
      append_branch[p]  = 1'b0;
      append_end[p]     = 1'b0;
      append_bank[p]    = 2'd0;
      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j < 4; j++) begin
          append_valid[p]   = append_valid[p] || place[c][j][p];
          append_cluster[p] = append_cluster[p] || (place[c][j][p] && (c == 1));
          append_int[p]     = append_int[p] || (place[c][j][p] && ints[c][j]);
          append_fp[p]      = append_fp[p] || (place[c][j][p] && fps[c][j]);
          append_branch[p]  = append_branch[p] || (place[c][j][p] && branches[c][j]);
          append_end[p]     = append_end[p] || (place[c][j][p] && ends[c][j]);
          append_bank[p]    = append_bank[p] | ({2{place[c][j][p]}} & (bank_base[c] + 2'(j)));
        end
      end
      append_keep[p] = append_valid[p] && !stopped[p] && list_room[p];
    end
  end

  // merge counts come from the order relation rather than from the places, which settle later
  always_comb begin
    logic [3:0] kept [2];
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 4; j++) begin
        logic blocked;
        logic room_left;
        blocked = head_stop;
        room_left = list_room[j];
        for (int e = 0; e < 4; e++) begin
          blocked = blocked || ((e < j) && stop_after[c][e]) || (stop_after[1-c][e] && ahead[c][j][e]);
          if (j + e + 1 < 6) begin
            room_left = room_left && (!ahead[c][j][e] || list_room[(j+e+1)%6]);
          end else begin
            room_left = room_left && !ahead[c][j][e];
          end
        end
        kept[c][j] = present[c][j] && !blocked && room_left;
      end
    end
    merge0_count[0] = !kept[0][0];
    merge1_count[0] = !kept[1][0];
    for (int a = 1; a < 4; a++) begin
      merge0_count[a] = kept[0][a-1] && !kept[0][a];
      merge1_count[a] = kept[1][a-1] && !kept[1][a];
    end
    merge0_count[4] = kept[0][3];
    merge1_count[4] = kept[1][3];
  end

  // next order list
  logic [11:0] rest_valid;
  logic [12:0] rest_length;
  logic [11:0] next_valid;
  logic [11:0] next_cluster;
  logic [11:0] next_int;
  logic [11:0] next_fp;
  logic [11:0] next_branch;
  logic [11:0] next_end;
  logic [1:0]  next_bank [12];
  logic        list_clk;

  always_comb begin
    for (int q = 0; q < 12; q++) begin
      rest_valid[q] = 1'b0;
      for (int m = 0; m < 7; m++) begin
        if (q + m < 12) begin
          rest_valid[q] = rest_valid[q] || (size[m] && order_valid[(q+m)%12]);
        end
      end
    end
    rest_length[0] = !rest_valid[0];
    for (int d = 1; d < 12; d++) begin
      rest_length[d] = rest_valid[d-1] && !rest_valid[d];
    end
    rest_length[12] = rest_valid[11];
  end

  always_comb begin
    for (int q = 0; q < 12; q++) begin
      next_valid[q]   = 1'b0;
      next_cluster[q] = 1'b0;
      next_int[q]     = 1'b0;
      next_fp[q]      = 1'b0;
      next_branch[q]  = 1'b0;
      next_end[q]     = 1'b0;
      next_bank[q]    = 2'd0;
      for (int m = 0; m < 7; m++) begin
        if (q + m < 12) begin
          logic pick;
          pick = size[m] && order_valid[(q+m)%12];
          next_valid[q]   = next_valid[q] || pick;
          next_cluster[q] = next_cluster[q] || (pick && order_cluster[(q+m)%12]);
          next_int[q]     = next_int[q] || (pick && order_int[(q+m)%12]);
          next_fp[q]      = next_fp[q] || (pick && order_fp[(q+m)%12]);
          next_branch[q]  = next_branch[q] || (pick && order_branch[(q+m)%12]);
          next_end[q]     = next_end[q] || (pick && order_end[(q+m)%12]);
          next_bank[q]    = next_bank[q] | ({2{pick}} & order_bank[(q+m)%12]);
        end
      end
      for (int d = 0; d <= q; d++) begin
        if (q - d < 6) begin
          logic pick;
          pick = rest_length[d] && append_keep[(q-d)%6];
          next_valid[q]   = next_valid[q] || pick;
          next_cluster[q] = next_cluster[q] || (pick && append_cluster[(q-d)%6]);
          next_int[q]     = next_int[q] || (pick && append_int[(q-d)%6]);
          next_fp[q]      = next_fp[q] || (pick && append_fp[(q-d)%6]);
          next_branch[q]  = next_branch[q] || (pick && append_branch[(q-d)%6]);
          next_end[q]     = next_end[q] || (pick && append_end[(q-d)%6]);
          next_bank[q]    = next_bank[q] | ({2{pick}} & append_bank[(q-d)%6]);
        end
      end
    end
  end

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (take[0] || append_keep[0] || flush || reset),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (reset || flush) begin
      order_valid  <= 12'd0;
      tail_cluster <= 1'b0;
      tail_end     <= 1'b1;
    end else begin
      order_valid   <= next_valid;
      order_cluster <= next_cluster;
      order_int     <= next_int;
      order_fp      <= next_fp;
      order_branch  <= next_branch;
      order_end     <= next_end;
      for (int q = 0; q < 12; q++) begin
        order_bank[q] <= next_bank[q];
      end
      for (int p = 0; p < 6; p++) begin
        if (append_keep[p] && ((p == 5) || !append_keep[(p+1)%6])) begin
          tail_cluster <= append_cluster[p];
          tail_end     <= append_end[p];
        end
      end
    end
  end

endmodule
