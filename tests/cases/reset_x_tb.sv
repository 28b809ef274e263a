`timescale 1ns/1ps

module reset_x_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          apb_clk = 1'b0;
  logic          apb_rst_n = 1'b0;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;

  logic [2:0]    dec0_valid = '0;
  logic [137:0]  dec0_uop = '0;
  logic [7:0]    dec0_seq = '0;
  logic          dec0_last = 1'b0;
  logic [2:0]    dec0_uop_credit;
  logic [2:0]    dec0_block_credit;

  logic [2:0]    dec1_valid = '0;
  logic [137:0]  dec1_uop = '0;
  logic [7:0]    dec1_seq = '0;
  logic          dec1_last = 1'b0;
  logic [2:0]    dec1_uop_credit;
  logic [2:0]    dec1_block_credit;

  logic [5:0]    alloc_valid;
  logic [275:0]  alloc_uop;
  logic [47:0]   alloc_src1_tag;
  logic [47:0]   alloc_src2_tag;
  logic [47:0]   alloc_dst_tag;
  logic [47:0]   alloc_old_tag;
  logic [5:0]    alloc_checkpoint;
  logic          alloc_checkpoint_valid;
  logic          alloc_ready = 1'b0;

  logic [5:0]    retire_valid = '0;
  logic [5:0]    retire_fp = '0;
  logic [47:0]   retire_tag = '0;
  logic          retire_checkpoint_free = 1'b0;

  logic          redirect_valid = 1'b0;
  logic [5:0]    redirect_checkpoint = '0;
  logic [2:0]    redirect_slot = '0;
  logic [7:0]    redirect_seq = '0;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  renamer dut (.*);

  always #0.5555 clk = ~clk;

  initial begin
    #2.7;
    forever #5 apb_clk = ~apb_clk;
  end

  // checks start once both resets have been held over several edges of their clocks
  bit armed = 1'b0;
  int checks = 0;
  int unknowns = 0;

  string names [8] = '{"alloc_valid", "alloc_checkpoint_valid", "dec0_uop_credit", "dec0_block_credit",
                       "dec1_uop_credit", "dec1_block_credit", "apb_pready", "apb_pslverr"};
  logic [7:0] reported = '0;

  // each output is reported at its first unknown value and counted after that
  task automatic report(input int index, input logic unknown);
    checks++;
    if (unknown) begin
      unknowns++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("reset_x: %s is unknown at %0.3f ns", names[index], $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      report(0, $isunknown(alloc_valid));
      report(1, $isunknown(alloc_checkpoint_valid));
      report(2, $isunknown(dec0_uop_credit));
      report(3, $isunknown(dec0_block_credit));
      report(4, $isunknown(dec1_uop_credit));
      report(5, $isunknown(dec1_block_credit));
    end
  end

  always @(negedge apb_clk) begin
    if (armed) begin
      report(6, $isunknown(apb_pready));
      report(7, $isunknown(apb_pslverr));
    end
  end

  // one uop: destination, two sources, and a marker in the pass-through bits
  function automatic logic [45:0] uop(input int destination, input int source1, input int source2, input int marker);
    return {24'(marker), 1'b0, 5'(source2), 1'b0, 1'b1, 5'(source1), 1'b0, 1'b1, 5'(destination), 1'b0, 1'b1};
  endfunction

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1 && $realtime < 5000);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // an ID read is already waiting when the apb reset ends
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;

    #40;
    armed = 1'b1;
    #15;
    apb_rst_n = 1'b1;
    #23;
    rst_n = 1'b1;

    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1 && $realtime < 500);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b1, 12'h004, 32'h0000_0046);
    apb_access(1'b0, 12'h010, '0);
  end

  initial begin
    #78;
    repeat (40) @(posedge clk);

    // two blocks, one from each cluster, while allocate is still not ready
    #0.1;
    dec0_valid = 3'b111;
    dec0_seq = 8'd0;
    dec0_last = 1'b1;
    dec0_uop = {uop(3, 1, 2, 2), uop(2, 1, 1, 1), uop(1, 4, 5, 0)};
    dec1_valid = 3'b011;
    dec1_seq = 8'd1;
    dec1_last = 1'b1;
    dec1_uop = {46'd0, uop(5, 3, 1, 4), uop(4, 2, 3, 3)};
    @(posedge clk);
    #0.1;
    dec0_valid = '0;
    dec1_valid = '0;

    repeat (60) @(posedge clk);
    #0.1;
    alloc_ready = 1'b1;
    repeat (120) @(posedge clk);

    if (unknowns == 0 && checks > 0) begin
      $display("reset_x: %0d checks, no unknown control output", checks);
      $display("BENCH PASS");
    end else begin
      $display("reset_x: %0d of %0d checks found an unknown control output", unknowns, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
