// Memory BIST of all ten macros started and read through the TAP or APB, for the final netlist.
`timescale 1ns/1ps

module netlist_bist_tb;

  localparam int MACROS = 10;
  localparam int CYCLE_LIMIT = 20000;
  localparam int BASE_CYCLES = 3072;

  // APB MAP
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_BIST_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BIST_CYCLES = 12'h00C;

  // CLOCKS
  // tck is stepped by the TAP tasks at 20 ns and stays low between scans.
  // pclk runs 0.3 ns off the clk grid, so that none of its edges meets a clk
  // edge in the zero-delay netlist and the crossings see no ordering race.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #2.5 pclk = ~pclk;
  end

  // DESIGN
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic [127:0] s_axis_tdata;
  logic [63:0]  dec_data;
  logic [31:0]  prdata;
  logic [15:0]  scan_out;
  logic [1:0]   s_axis_room;
  logic         s_axis_tready;
  logic         dec_valid;
  logic         dec_tile;
  logic         dec_last;
  logic         pready;
  logic         pslverr;
  logic         tdo;

  assign s_axis_tdata = '0;

  skopelos_ed dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (16'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_room   (s_axis_room),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b1),
    .dec_tile      (dec_tile),
    .dec_last      (dec_last),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // MACRO ACCESSES
  // A probe bound into every macro reports each access, so the bench sees
  // that each macro ran its own March test over all its words.
  string instances [MACROS] = '{"u_cdf_s1_0", "u_cdf_s2_0", "u_mode_0", "u_line0_0", "u_line1_0",
                                "u_cdf_s1_1", "u_cdf_s2_1", "u_mode_1", "u_line0_1", "u_line1_1"};
  int words [MACROS] = '{256, 256, 64, 256, 256, 256, 256, 64, 256, 256};
  int reads [MACROS];
  int writes [MACROS];
  int writes_at [MACROS][256];
  bit counting = 1'b0;

  function automatic bit contains(string path, string name);
    for (int index = 0; index + name.len() <= path.len(); index++)
      if (path.substr(index, index + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int macro_number(string path);
    for (int macro = 0; macro < MACROS; macro++)
      if (contains(path, instances[macro]))
        return macro;
    return -1;
  endfunction

  function automatic void note_access(int macro, logic write, logic [7:0] address);
    if (!counting)
      return;
    if (macro < 0 || $isunknown({write, address}))
      $fatal(1, "unknown access to macro %0d: write %b address %h", macro, write, address);
    if (write) begin
      writes[macro]++;
      writes_at[macro][address]++;
    end
    else
      reads[macro]++;
  endfunction

  // TAP MASTER
  // tms and tdi change while tck is low, tdo is taken at the rising edge.
  task automatic tap_cycle(bit mode, bit data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    #10;
    tck = 1'b1;
    data_out = tdo;
    #10;
    tck = 1'b0;
  endtask

  task automatic tap_path(string modes);
    logic unused;
    foreach (modes[index])
      tap_cycle(modes[index] == "1", 1'b0, unused);
  endtask

  // Shift-IR or Shift-DR to Run-Test/Idle through Update
  task automatic tap_scan(int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    for (int index = 0; index < length; index++)
      tap_cycle(index == length - 1, data_in[index], data_out[index]);
    tap_path("10");
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_path("1100");
    tap_scan(4, {60'h0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      $fatal(1, "Capture-IR gave %b", captured[3:0]);
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_path("100");
    tap_scan(length, data_in, data_out);
  endtask

  // APB MASTER
  // The bench drives at the falling edge of pclk and reads pready, prdata and
  // pslverr there too. They come from registers, so the value half a period
  // before a rising edge is the one that edge takes.
  int apb_findings = 0;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data_in, logic [3:0] strobes,
                              output logic [31:0] data_out, output logic error);
    string kind;
    int waits;

    kind = write ? "write" : "read";

    // setup phase
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data_in : '0;
    pstrb = write ? strobes : '0;

    // access phase
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      if (pready !== 1'b0)
        $fatal(1, "APB %s of 0x%03h: pready is %b", kind, address, pready);
      if (waits == 16)
        $fatal(1, "APB %s of 0x%03h: no pready after %0d wait states", kind, address, waits);
      waits++;
      @(negedge pclk);
    end
    data_out = prdata;
    error = pslverr;
    if (waits != 1) begin
      $display("FAIL: APB %s of 0x%03h took %0d wait states, not one", kind, address, waits);
      apb_findings++;
    end

    // idle after the ending edge
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pstrb = '0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, '0, '0, data, error);
    if (error !== 1'b0)
      $fatal(1, "APB read of 0x%03h ended with pslverr %b", address, error);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, strobes, unused, error);
    if (error !== 1'b0)
      $fatal(1, "APB write of 0x%08h to 0x%03h ended with pslverr %b", data, address, error);
  endtask

  // RUN WINDOW
  // s_axis_tready is low while a run holds the engine, which marks the run
  // for the activity taken for power. With +power_window the bench ends with
  // the run, so the activity holds nothing after it.
  realtime run_start = 0;
  realtime run_end = 0;
  bit power_window = 1'b0;

  always @(negedge s_axis_tready) begin
    if (counting && run_start == 0)
      run_start = $realtime;
  end

  always @(posedge s_axis_tready) begin
    if (counting && run_start != 0 && run_end == 0) begin
      run_end = $realtime;
      $display("BIST window from %0.3f ns to %0.3f ns", run_start, run_end);
      if (power_window) begin
        $display("NETLIST BIST WINDOW: %0d clk cycles", int'((run_end - run_start) / 1.25));
        $finish;
      end
    end
  end

  // SEQUENCE
  logic [7:0]  background;
  logic [15:0] pause;
  string       stuck_instance;
  int          stuck_address;
  int          stuck_bit;
  int          stuck_value;
  int          fault_macro;
  string       interface_name;

  initial begin
    logic [63:0] scanned;
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] control;
    bit running_seen;
    int polls;
    int failed;

    background = 8'h55;
    pause = 16'd4096;
    void'($value$plusargs("background=%h", background));
    void'($value$plusargs("pause=%d", pause));
    interface_name = "tap";
    void'($value$plusargs("interface=%s", interface_name));
    if (interface_name != "tap" && interface_name != "apb")
      $fatal(1, "+interface=%s: give tap or apb", interface_name);
    power_window = $test$plusargs("power_window");
    fault_macro = -1;
    if ($value$plusargs("stuck_inst=%s", stuck_instance)) begin
      void'($value$plusargs("stuck_addr=%d", stuck_address));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      fault_macro = macro_number(stuck_instance);
      if (fault_macro < 0)
        $fatal(1, "+stuck_inst=%s names no macro", stuck_instance);
    end

    // RESET
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (32) @(negedge clk);
    trst_n = 1'b1;
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (64) @(negedge clk);

    if (interface_name == "tap") begin
      // CONFIGURATION AND START OVER THE TAP
      tap_path("111110");
      tap_instruction(4'b0100);
      counting = 1'b1;
      tap_data(25, {39'h0, pause, background, 1'b1}, scanned);
      if (scanned[24:0] !== {16'd4096, 8'h55, 1'b0})
        $fatal(1, "BIST_CFG captured 0x%07h, not its reset value", scanned[24:0]);
      $display("BIST started over the TAP at %0.1f ns: background 0x%02h, pause %0d", $realtime, background, pause);

      // STATUS OVER THE TAP
      tap_instruction(4'b0101);
      polls = 0;
      do begin
        repeat (1000) @(negedge clk);
        tap_data(64, '0, scanned);
        status = scanned[31:0];
        cycles = scanned[63:32];
        polls++;
        if (polls > 40)
          $fatal(1, "BIST not done after %0d polls: status 0x%08h", polls, status);
      end while (status[0] !== 1'b1 || status[1] !== 1'b0);
    end
    else begin
      // CONFIGURATION AND START OVER APB
      apb_read(ADDRESS_BIST_STATUS, status);
      if (status[3] !== 1'b0)
        $fatal(1, "BIST_STATUS reads 0x%08h before the start, CMD_PENDING not clear", status);
      counting = 1'b1;
      apb_write(ADDRESS_BIST_CTRL, {pause, background, 8'h01}, 4'hF);
      $display("BIST started over APB at %0.1f ns: background 0x%02h, pause %0d", $realtime, background, pause);

      // STATUS OVER APB
      // The pclk copy of the status is refreshed within about 20 pclk cycles,
      // so the first read after the wait must already show the run.
      repeat (20) @(negedge pclk);
      apb_read(ADDRESS_BIST_STATUS, status);
      running_seen = status[1] === 1'b1;
      if (!running_seen)
        $display("BIST status 0x%08h 20 pclk cycles after the start", status);
      polls = 1;
      while (status[0] !== 1'b1 || status[1] !== 1'b0) begin
        if (polls == 40)
          $fatal(1, "BIST not done after %0d polls: status 0x%08h", polls, status);
        repeat (250) @(negedge pclk);
        apb_read(ADDRESS_BIST_STATUS, status);
        polls++;
      end
      apb_read(ADDRESS_BIST_CYCLES, cycles);
      apb_read(ADDRESS_BIST_CTRL, control);
    end
    counting = 1'b0;
    $display("BIST status 0x%08h: done %b running %b fail %b pending %b element %0d macro %0d address %0d macros %b",
             status, status[0], status[1], status[2], status[3], status[7:4], status[11:8], status[19:12],
             status[29:20]);
    $display("BIST cycles %0d (limit %0d)", cycles, CYCLE_LIMIT);

    // VERDICT
    failed = apb_findings;
    if ($isunknown({cycles, status}) || status[3] !== 1'b0 || status[31:30] !== 2'b00) begin
      $display("FAIL: status or cycle count unknown, a command still pending or reserved bits set");
      failed++;
    end
    if (run_end == 0) begin
      $display("FAIL: s_axis_tready did not mark the run");
      failed++;
    end
    if ($isunknown(cycles) || cycles > CYCLE_LIMIT || cycles == 0) begin
      $display("FAIL: a run of %0d cycles", cycles);
      failed++;
    end
    if (cycles !== BASE_CYCLES + 2 * pause) begin
      $display("FAIL: %0d cycles, not %0d for a pause of %0d", cycles, BASE_CYCLES + 2 * pause, pause);
      failed++;
    end
    if (interface_name == "apb") begin
      if (!running_seen) begin
        $display("FAIL: RUNNING not set in the first BIST_STATUS read after the start");
        failed++;
      end
      if (control !== {pause, background, 8'h00}) begin
        $display("FAIL: BIST_CTRL reads 0x%08h, not 0x%08h", control, {pause, background, 8'h00});
        failed++;
      end
    end
    if (fault_macro < 0) begin
      if (status[2] !== 1'b0 || status[29:20] !== '0) begin
        $display("FAIL: a fault reported with no fault planted");
        failed++;
      end
    end
    else begin
      logic [3:0] element;
      logic [31:0] expected;
      element = background[stuck_bit % 8] != stuck_value[0] ? 4'd1 : 4'd2;
      expected = {2'b00, 10'b1 << fault_macro, 8'(stuck_address), 4'(fault_macro), element, 4'b0101};
      if (status !== expected) begin
        $display("FAIL: expected status 0x%08h: macro %0d, address %0d, element %0d, macros %b", expected,
                 fault_macro, stuck_address, element, 10'b1 << fault_macro);
        failed++;
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      int uncovered;
      uncovered = 0;
      for (int address = 0; address < words[macro]; address++)
        if (writes_at[macro][address] != 6)
          uncovered++;
      $display("macro %0d %s  %5d reads  %5d writes  %3d words without six writes  %s", macro,
               instances[macro], reads[macro], writes[macro], uncovered,
               uncovered == 0 && reads[macro] >= 6 * words[macro] ? "ran" : "FAIL");
      if (uncovered != 0 || reads[macro] < 6 * words[macro])
        failed++;
    end

    if (failed != 0)
      $fatal(1, "NETLIST BIST FAIL: %0d findings", failed);
    $display("NETLIST BIST PASS: %0d cycles, %s", cycles,
             fault_macro < 0 ? "no fault" : $sformatf("fault found in macro %0d at address %0d", fault_macro,
                                                      stuck_address));
    $finish;
  end

endmodule

// Reports every access of the macro it is bound into.
module netlist_bist_probe #(
  parameter int ADDRESS_BITS = 8
) (
  input logic                    clk,
  input logic                    ce,
  input logic                    we,
  input logic [ADDRESS_BITS-1:0] address
);

  int number;

  initial number = netlist_bist_tb.macro_number($sformatf("%m"));

  always @(posedge clk) begin
    if (ce !== 1'b0)
      netlist_bist_tb.note_access(number, ce !== 1'b1 ? 1'bx : we, 8'(address));
  end

endmodule

bind fakeram_256x128 netlist_bist_probe #(.ADDRESS_BITS(8)) u_bist_probe (
  .clk(clk), .ce(ce_in), .we(we_in), .address(addr_in));
bind fakeram7_64x256 netlist_bist_probe #(.ADDRESS_BITS(6)) u_bist_probe (
  .clk(clk), .ce(ce_in), .we(we_in), .address(addr_in));
bind fakeram_256x64 netlist_bist_probe #(.ADDRESS_BITS(8)) u_bist_probe (
  .clk(clk), .ce(ce_in), .we(we_in), .address(addr_in));
