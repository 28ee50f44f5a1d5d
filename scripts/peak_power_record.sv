// Records the ports of the design under the workload bench and marks the peak window.
module peak_power_record (
  input logic        clk,
  input logic        rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic        pready,
  input logic        pslverr,
  input logic [31:0] map_data,
  input logic        map_valid,
  input logic        map_ready,
  input logic [63:0] trk_data,
  input logic        trk_valid,
  input logic        trk_last,
  input logic        trk_ready,
  input logic        alert_warn,
  input logic        alert_crit,
  input logic [5:0]  alert_track,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out,
  input int unsigned cells_accepted,
  input int unsigned track_spans,
  input int unsigned cycle
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int MAP_CELLS = 32768;

  int          stimulus_file = 0;
  int          response_file = 0;
  int unsigned peak_map = 2;
  string       name;

  wire [92:0]  inputs = {rst_n, presetn, psel, penable, pwrite, paddr, pwdata, map_data, map_valid, trk_ready,
                         test_mode, scan_en, scan_in};
  wire [116:0] outputs = {map_ready, trk_valid, trk_last, trk_data, alert_warn, alert_crit, alert_track, prdata,
                          pready, pslverr, scan_out};

  // FILES
  initial begin
    if (!$value$plusargs("stimulus=%s", name) || (stimulus_file = $fopen(name, "w")) == 0) begin
      $display("PEAK ERROR no stimulus file (+stimulus=FILE)");
      $finish;
    end
    if (!$value$plusargs("response=%s", name) || (response_file = $fopen(name, "w")) == 0) begin
      $display("PEAK ERROR no response file (+response=FILE)");
      $finish;
    end
    void'($value$plusargs("peak_map=%d", peak_map));
    $display("PEAK map %0d", peak_map);
    $fwrite(stimulus_file, "%0d %b %b %h\n", $time, clk, pclk, inputs);
  end

  // Every change is written, several in one time step too. The replay keeps the last line of each step.
  always @(clk or pclk or inputs) begin
    if (stimulus_file != 0) begin
      $fwrite(stimulus_file, "%0d %b %b %h\n", $time, clk, pclk, inputs);
    end
  end

  always @(outputs) begin
    if (response_file != 0) begin
      $fwrite(response_file, "%0d %h\n", $time, outputs);
    end
  end

  final begin
    $display("PEAK finish %0d ps", $time);
    $fclose(stimulus_file);
    $fclose(response_file);
  end

  // PEAK WINDOW
  // The window opens at the clk edge that takes the first cell of map peak_map + 1 and closes at the edge at
  // which the first word of map peak_map's track list is offered.
  initial begin : window_start
    wait (cells_accepted > (peak_map + 1) * MAP_CELLS);
    $display("PEAK start %0d ps cycle %0d", $time, cycle);
  end

  initial begin : window_end
    wait (track_spans > peak_map);
    $display("PEAK end %0d ps cycle %0d", $time, cycle);
  end

endmodule

bind cta_tb peak_power_record recorder (.*);
