module apb_regs (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [2:0]  group_width,
  output logic [2:0]  cluster_width,
  output logic        control_valid,

  input  logic [7:0]  status_int_free,
  input  logic [7:0]  status_fp_free,
  input  logic [6:0]  status_ckpt_free,
  input  logic        restore_busy,
  input  logic        event_group,
  input  logic [2:0]  event_uops,
  input  logic        event_stall,
  input  logic        event_redirect
);

  localparam logic [31:0] IDENTITY = 32'h52454E02;

  // apb domain
  logic        request;
  logic        taken;
  logic        finished;
  logic        finish_failed;
  logic        resend_pending;
  logic [2:0]  group_width_copy;
  logic [2:0]  cluster_width_copy;
  logic [2:0]  read_select;
  logic [31:0] read_data;
  logic        acknowledge_sync;
  logic        core_in_reset;
  logic        control_valid_sync;

  // core domain
  logic        request_sync;
  logic        acknowledge;
  logic        capture;
  logic [31:0] held_data;
  logic [31:0] core_word;
  logic [31:0] count_word;
  logic        group_seen;
  logic [2:0]  uops_seen;
  logic        stall_seen;
  logic        redirect_seen;
  logic [31:0] uop_count;
  logic [31:0] group_count;
  logic [31:0] stall_count;
  logic [31:0] redirect_count;

  // crossings
  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  sync_cell u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sync_cell u_core_reset_sync (
    .clk      (apb_clk),
    .data_in  (reset),
    .data_out (core_in_reset)
  );

  // a core reset too short to be seen through u_core_reset_sync still leaves
  // control_valid low, so the control values are sent again all the same
  sync_cell u_control_valid_sync (
    .clk      (apb_clk),
    .data_in  (control_valid),
    .data_out (control_valid_sync)
  );

  // address decode
  logic aligned;
  logic hit_id;
  logic hit_control;
  logic hit_core;
  logic widths_legal;
  logic read_id;
  logic read_control;
  logic write_control;
  logic read_core;
  logic needs_core;

  assign aligned = apb_paddr[1:0] == 2'd0;
  assign hit_id = apb_paddr[11:2] == 10'h000;
  assign hit_control = apb_paddr[11:2] == 10'h001;
  assign hit_core = apb_paddr[11:2] == 10'h002 || apb_paddr[11:4] == 8'h01;
  assign widths_legal = apb_pwdata[2:0] != 3'd0 && apb_pwdata[2:0] <= 3'd6 && apb_pwdata[6:4] != 3'd0 && apb_pwdata[6:4] <= 3'd4;

  assign read_id = aligned && hit_id && !apb_pwrite;
  assign read_control = aligned && hit_control && !apb_pwrite;
  assign write_control = aligned && hit_control && apb_pwrite && widths_legal;
  assign read_core = aligned && hit_core && !apb_pwrite;
  assign needs_core = write_control || read_core;

  // one four-phase handshake serves both directions: each request carries the
  // control copy to the core and brings back the selected core register
  logic access;
  logic free;
  logic idle;
  logic start_access;
  logic start;
  logic request_done;
  logic finish;
  logic quick;

  assign access = apb_psel && apb_penable;
  assign free = !taken && !finished;
  assign idle = !request && !acknowledge_sync;
  assign start_access = apb_psel && free && needs_core && idle && !core_in_reset;
  assign start = start_access || ((resend_pending || !control_valid_sync) && idle && !core_in_reset);
  assign request_done = acknowledge_sync || core_in_reset;
  assign finish = taken && request_done;

  // in a core reset, core reads fail and control writes only update the copy
  assign quick = free && (!needs_core || (core_in_reset && idle));

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      request <= 1'b0;
      taken <= 1'b0;
      finished <= 1'b0;
      finish_failed <= 1'b0;
      resend_pending <= 1'b1;
    end else begin
      request <= (request && !request_done) || start;
      taken <= (taken && !request_done) || start_access;
      finished <= finish;
      finish_failed <= finish && core_in_reset && !apb_pwrite;
      resend_pending <= resend_pending && !start;
    end
  end

  // control copy
  logic copy_write;
  logic copy_clk;

  assign copy_write = apb_psel && free && write_control && idle;

  clock_gate u_copy_gate (
    .clk         (apb_clk),
    .enable      (apb_reset || copy_write),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (apb_reset) begin
      group_width_copy <= 3'd6;
      cluster_width_copy <= 3'd4;
    end else begin
      group_width_copy <= apb_pwdata[2:0];
      cluster_width_copy <= apb_pwdata[6:4];
    end
  end

  // core register select
  logic select_clk;

  clock_gate u_select_gate (
    .clk         (apb_clk),
    .enable      (apb_reset || start_access),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (apb_reset) begin
      read_select <= 3'd0;
    end else begin
      read_select <= apb_paddr[4:2];
    end
  end

  // returned core data
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk         (apb_clk),
    .enable      (apb_reset || finish),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (apb_reset) begin
      read_data <= 32'd0;
    end else begin
      read_data <= {32{acknowledge_sync && !core_in_reset && !apb_pwrite}} & held_data;
    end
  end

  // apb response
  assign apb_pready = !apb_reset && access && (quick || finished);
  assign apb_pslverr = access && ((quick && !(read_id || read_control || write_control)) || (finished && finish_failed));
  // the core still waits for its control values
  logic control_wait;

  assign control_wait = !control_valid_sync;
  assign apb_prdata = ({32{read_id}} & IDENTITY) | ({32{read_control}} & {23'd0, control_wait, 1'b0, cluster_width_copy, 1'b0, group_width_copy}) | ({32{finished}} & read_data);

  // core side of the handshake: acknowledge follows the synchronized request
  // and no reset clears it, so the core captures once per request, in the
  // cycle in which the synchronized request rises, even across a core reset
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign capture = request_sync && !acknowledge;

  assign count_word = read_select[1] ? (read_select[0] ? redirect_count : stall_count) : (read_select[0] ? group_count : uop_count);

  assign core_word = read_select[2] ? count_word : {7'd0, restore_busy, 1'b0, status_ckpt_free, status_fp_free, status_int_free};

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (reset || capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      group_width <= 3'd6;
      cluster_width <= 3'd4;
      control_valid <= 1'b0;
    end else begin
      group_width <= group_width_copy;
      cluster_width <= cluster_width_copy;
      control_valid <= 1'b1;
    end
  end

  // the read data has no reset: only a capture loads it, so it holds from the
  // capture until the request falls, whatever reset comes in between
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= core_word;
  end

  // event inputs, registered ahead of the counter adders
  always_ff @(posedge clk) begin
    if (reset) begin
      group_seen <= 1'b0;
      uops_seen <= 3'd0;
      stall_seen <= 1'b0;
      redirect_seen <= 1'b0;
    end else begin
      group_seen <= event_group;
      uops_seen <= event_uops;
      stall_seen <= event_stall;
      redirect_seen <= event_redirect;
    end
  end

  // performance counters
  logic group_count_clk;
  logic stall_count_clk;
  logic redirect_count_clk;

  clock_gate u_group_count_gate (
    .clk         (clk),
    .enable      (reset || group_seen),
    .test_enable (scan_en),
    .gated_clk   (group_count_clk)
  );

  clock_gate u_stall_count_gate (
    .clk         (clk),
    .enable      (reset || stall_seen),
    .test_enable (scan_en),
    .gated_clk   (stall_count_clk)
  );

  clock_gate u_redirect_count_gate (
    .clk         (clk),
    .enable      (reset || redirect_seen),
    .test_enable (scan_en),
    .gated_clk   (redirect_count_clk)
  );

  always_ff @(posedge group_count_clk) begin
    if (reset) begin
      uop_count <= 32'd0;
      group_count <= 32'd0;
    end else begin
      uop_count <= uop_count + {29'd0, uops_seen};
      group_count <= group_count + 32'd1;
    end
  end

  always_ff @(posedge stall_count_clk) begin
    if (reset) begin
      stall_count <= 32'd0;
    end else begin
      stall_count <= stall_count + 32'd1;
    end
  end

  always_ff @(posedge redirect_count_clk) begin
    if (reset) begin
      redirect_count <= 32'd0;
    end else begin
      redirect_count <= redirect_count + 32'd1;
    end
  end

endmodule
