// Replays the recorded ports of a workload run into the final netlist and dumps its activity.
module peak_power_replay;

  timeunit 1ps;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] map_data;
  logic        map_valid;
  logic        trk_ready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        map_ready;
  logic [63:0] trk_data;
  logic        trk_valid;
  logic        trk_last;
  logic        alert_warn;
  logic        alert_crit;
  logic [5:0]  alert_track;
  logic [7:0]  scan_out;

  cta dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .map_data    (map_data),
    .map_valid   (map_valid),
    .map_ready   (map_ready),
    .trk_data    (trk_data),
    .trk_valid   (trk_valid),
    .trk_last    (trk_last),
    .trk_ready   (trk_ready),
    .alert_warn  (alert_warn),
    .alert_crit  (alert_crit),
    .alert_track (alert_track),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Only the design's own nets go into the activity file, since these differ between replays.
  /* verilator tracing_off */

  wire [116:0] outputs = {map_ready, trk_valid, trk_last, trk_data, alert_warn, alert_crit, alert_track, prdata,
                          pready, pslverr, scan_out};

  string       name;
  string       saif;
  longint      stop_ps = 0;
  int          stimulus_file = 0;
  int          response_file = 0;

  // STOP
  initial begin
    if (!$value$plusargs("saif=%s", saif) || !$value$plusargs("stop_ps=%d", stop_ps) || stop_ps <= 0) begin
      $display("REPLAY ERROR +saif=FILE and +stop_ps=TIME are needed");
      $finish;
    end
    $dumpfile(saif);
    $dumpvars;
    #(stop_ps);
    $display("REPLAY stop %0d ps", $time);
    $finish;
  end

  // STIMULUS
  // The bench changes its inputs with nonblocking updates at the clock edges. Here the edges of a time step are
  // applied first and its other inputs 1 ps later, so that the registers sample them as the bench left them.
  // Bench events lie at least 2 ps apart, since clk edges fall on multiples of 5 ps and pclk edges do not.
  initial begin : replay
    longint      time_ps;
    longint      group_ps;
    logic        clk_value;
    logic        pclk_value;
    logic [92:0] inputs;
    logic [92:0] group_inputs;
    bit          more;
    int          groups;
    if (!$value$plusargs("stimulus=%s", name) || (stimulus_file = $fopen(name, "r")) == 0) begin
      $display("REPLAY ERROR no stimulus file (+stimulus=FILE)");
      $finish;
    end
    groups = 0;
    more = $fscanf(stimulus_file, "%d %b %b %h\n", time_ps, clk_value, pclk_value, inputs) == 4;
    while (more) begin
      group_ps = time_ps;
      if (groups != 0 && group_ps <= $time) begin
        $display("REPLAY ERROR stimulus at %0d ps is not after %0d ps", group_ps, $time);
        $finish;
      end
      #(group_ps - $time);
      clk = clk_value;
      pclk = pclk_value;
      group_inputs = inputs;
      more = $fscanf(stimulus_file, "%d %b %b %h\n", time_ps, clk_value, pclk_value, inputs) == 4;
      while (more && time_ps == group_ps) begin
        clk = clk_value;
        pclk = pclk_value;
        group_inputs = inputs;
        more = $fscanf(stimulus_file, "%d %b %b %h\n", time_ps, clk_value, pclk_value, inputs) == 4;
      end
      #1;
      {rst_n, presetn, psel, penable, pwrite, paddr, pwdata, map_data, map_valid, trk_ready, test_mode, scan_en,
       scan_in} = group_inputs;
      groups++;
    end
    $display("REPLAY %0d stimulus steps to %0d ps", groups, $time);
  end

  // RESPONSE
  initial begin
    if ($value$plusargs("response=%s", name)) begin
      response_file = $fopen(name, "w");
    end
  end

  always @(outputs) begin
    if (response_file != 0) begin
      $fwrite(response_file, "%0d %h\n", $time, outputs);
    end
  end

  final begin
    if (response_file != 0) begin
      $fclose(response_file);
    end
  end

endmodule
