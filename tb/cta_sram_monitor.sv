// Access monitors bound to every SRAM macro of the bench's design, and the framing that they need.
// The sign-off bench may not reach inside the design, so scripts/run_bench.sh adds this file to its own build.

// INGRESS FRAMING
// The framing rules applied to the cells accepted at the ports, to know which list a map in progress writes.
// After a core reset and after a BIST request ingress hunts, and map numbers restart at 0.
module cta_sram_watch #(
  parameter int MAP_CELLS = 32768
) (
  input logic        clk,
  input logic        rst_n,
  input logic        map_valid,
  input logic        map_ready,
  input logic        map_first,
  input logic        pclk,
  input logic        psel,
  input logic        penable,
  input logic        pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic        pready,
  input logic        pslverr
);

  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h048;

  typedef enum {HUNTING, IN_MAP, EXPECT_FIRST} ingress_t;

  ingress_t    ingress = HUNTING;
  int unsigned map_cells = 0;
  int unsigned map_number = 0;
  int unsigned next_map_number = 0;
  bit          list_writing [2];          // a map in progress writes this list
  int unsigned list_generation [2];       // maps started on each list
  int unsigned core_resets = 0;

  function automatic void show_lists();
    list_writing[0] = ingress == IN_MAP && map_number % 2 == 0;
    list_writing[1] = ingress == IN_MAP && map_number % 2 == 1;
  endfunction

  function automatic void start_map(input int unsigned number);
    ingress = IN_MAP;
    map_cells = 1;
    map_number = number;
    list_generation[number % 2]++;
  endfunction

  function automatic void restart();
    ingress = HUNTING;
    next_map_number = 0;
    show_lists();
  endfunction

  always @(negedge rst_n) begin
    core_resets++;
    restart();
  end

  always @(posedge clk) begin
    if (rst_n && map_valid && map_ready) begin
      case (ingress)
        IN_MAP: begin
          if (map_first) begin
            start_map(map_number);
          end else begin
            map_cells++;
            if (map_cells == MAP_CELLS) begin
              ingress = EXPECT_FIRST;
            end
          end
        end
        default: begin
          if (map_first) begin
            start_map(next_map_number);
            next_map_number++;
          end else if (ingress == EXPECT_FIRST) begin
            ingress = HUNTING;
          end
        end
      endcase
      show_lists();
    end
  end

  // A BIST request answered without error
  always @(posedge pclk) begin
    if (psel && penable && pready && pwrite && {paddr[11:2], 2'b00} == ADDRESS_BIST_CTRL && pwdata[0] && !pslverr) begin
      restart();
    end
  end

endmodule

// SRAM MONITOR
// Every access is judged at the macro's own clock edges, against the macro's documentation and model and
// against the specification's rules for each memory.
module cta_sram_monitor #(
  parameter int ADDRESS_BITS = 8,
  parameter bit TWO_PORT = 1'b0
) (
  input logic                    A_CLK,
  input logic                    A_MEN,
  input logic                    A_WEN,
  input logic                    A_REN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic                    A_DLY,
  input logic                    A_BIST_EN,
  input logic                    A_BIST_MEN,
  input logic                    A_BIST_WEN,
  input logic                    A_BIST_REN,
  input logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input logic                    B_CLK,
  input logic                    B_MEN,
  input logic                    B_WEN,
  input logic                    B_REN,
  input logic [ADDRESS_BITS-1:0] B_ADDR,
  input logic                    B_DLY,
  input logic                    B_BIST_EN,
  input logic                    B_BIST_MEN
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 1 << ADDRESS_BITS;

  // SRAM NAME
  // The instance path names the SRAM in the RTL (u_list0.u_macro) and in a flat netlist (\u_list0.u_macro ).
  typedef enum int {ROW, LIST, GATE, BANK} kind_t;

  string       path;
  string       name;
  kind_t       kind;
  int          index;

  function automatic int find(input string text, input string part);
    for (int position = 0; position + part.len() <= text.len(); position++) begin
      if (text.substr(position, position + part.len() - 1) == part) begin
        return position;
      end
    end
    return -1;
  endfunction

  initial begin
    string kinds [4];
    int    position;
    kinds = '{"u_row", "u_list", "u_gate", "u_bank"};
    path = $sformatf("%m");
    index = -1;
    for (int k = 0; k < 4; k++) begin
      position = find(path, kinds[k]);
      if (position >= 0 && index < 0) begin
        kind = kind_t'(k);
        index = path.getc(position + kinds[k].len()) - "0";
        name = path.substr(position + 2, position + kinds[k].len());
      end
    end
    if (index < 0 || index > 5) begin
      cta_tb.fail($sformatf("SRAM monitor at %s cannot tell which SRAM it watches", path));
    end
  end

  function automatic void violation(input string rule);
    cta_tb.fail($sformatf("%s at clk cycle %0d: %s", name, cta_tb.cycle, rule));
  endfunction

  // CONTENTS
  // A word may be read only once it has been written since the core reset, the last BIST_EN change and, for a
  // list, since cell 0 of the map that writes it.
  bit          written [WORDS];
  string       written_since = "the start";
  int unsigned generation = 0;
  int unsigned resets_seen = 0;

  function automatic void forget(input string since);
    for (int address = 0; address < WORDS; address++) begin
      written[address] = 1'b0;
    end
    written_since = since;
  endfunction

  // An edge of a gated macro clock is the cycle before a BIST_EN change only if it came one clk cycle before
  function automatic bit cycle_before(input realtime last);
    return $realtime - last < 1.5 * cta_tb.clk_period_ns;
  endfunction

  // PORT A
  logic        bist_en_last = 1'b0;
  bit          access_last = 1'b0;
  realtime     edge_last = 0.0;

  always @(posedge A_CLK) begin
    bit functional;
    bit bist;
    bit change;

    if (resets_seen != cta_tb.u_sram_watch.core_resets) begin
      forget("the core reset");
      resets_seen = cta_tb.u_sram_watch.core_resets;
    end
    if (kind == LIST && generation != cta_tb.u_sram_watch.list_generation[index & 1]) begin
      forget("cell 0 of the map that writes this list");
      generation = cta_tb.u_sram_watch.list_generation[index & 1];
    end

    if (cta_tb.reset_done) begin
      // Pin states
      if ($isunknown({A_BIST_EN, A_MEN, A_BIST_MEN})) begin
        violation($sformatf("BIST_EN, MEN or BIST_MEN unknown (%b %b %b)", A_BIST_EN, A_MEN, A_BIST_MEN));
      end
      if (A_DLY !== 1'b1) begin
        violation("A_DLY is not tied to 1");
      end
      functional = A_MEN && (A_WEN || A_REN);
      bist = A_BIST_MEN && (A_BIST_WEN || A_BIST_REN);
      if (functional && $isunknown({A_WEN, A_REN, A_ADDR})) begin
        violation("an access with WEN, REN or ADDR unknown");
      end
      if (bist && $isunknown({A_BIST_WEN, A_BIST_REN, A_BIST_ADDR})) begin
        violation("a BIST access with BIST_WEN, BIST_REN or BIST_ADDR unknown");
      end

      // BIST_EN selects the port, and the other port's access is lost
      if (A_MEN && A_BIST_EN) begin
        violation("MEN high while BIST_EN selects the BIST port");
      end
      if (A_BIST_MEN && !A_BIST_EN) begin
        violation("BIST_MEN high while BIST_EN selects the functional port");
      end

      // No access in the cycle before or the cycle after a BIST_EN change
      change = A_BIST_EN != bist_en_last;
      if (change && (A_MEN || A_BIST_MEN)) begin
        violation($sformatf("MEN %b BIST_MEN %b in the cycle after BIST_EN changed", A_MEN, A_BIST_MEN));
      end
      if (change && access_last && cycle_before(edge_last)) begin
        violation("MEN or BIST_MEN high in the cycle before BIST_EN changed");
      end
      if (change) begin
        forget("BIST_EN changed");
      end

      // Write-through is never used: a single-port SRAM takes a read or a write in a cycle, and port A of a
      // row SRAM only reads
      if (functional && A_WEN && A_REN && !TWO_PORT) begin
        violation($sformatf("read and write together at address %0d", A_ADDR));
      end
      if (A_MEN && A_WEN && TWO_PORT) begin
        violation("a write on port A, which only reads");
      end

      // Lists
      if (kind == LIST && functional && A_REN && cta_tb.u_sram_watch.list_writing[index]) begin
        violation($sformatf("read of address %0d while ingress writes this list", A_ADDR));
      end

      // Contents
      if (functional && !A_BIST_EN) begin
        if (A_WEN) begin
          written[A_ADDR] = 1'b1;
        end else if (kind != ROW && !written[A_ADDR]) begin
          violation($sformatf("read of address %0d, not written since %s", A_ADDR, written_since));
        end
      end
      if (bist && A_BIST_EN) begin
        if (A_BIST_WEN) begin
          written[A_BIST_ADDR] = 1'b1;
        end else if (!written[A_BIST_ADDR]) begin
          violation($sformatf("BIST read of address %0d before the run wrote it", A_BIST_ADDR));
        end
      end

    end

    bist_en_last = A_BIST_EN;
    access_last = A_MEN || A_BIST_MEN;
    edge_last = $realtime;
  end

  // A list read on the pins for the next edge when rst_n falls is a stuck read if it outlives the reset
  always @(negedge cta_tb.rst_n) begin
    if (kind == LIST && cta_tb.reset_done && A_MEN && A_REN && !A_BIST_EN) begin
      $display("SRAM %s read requested when rst_n fell at clk cycle %0d", name, cta_tb.cycle);
    end
  end

  // PORT B
  // Port B of a row SRAM only writes, on its own address, while port A reads, and BIST never uses it.
  if (TWO_PORT) begin : g_port_b
    logic    b_bist_en_last = 1'b0;
    bit      b_access_last = 1'b0;
    realtime b_edge_last = 0.0;

    always @(posedge B_CLK) begin
      bit change;
      if (cta_tb.reset_done) begin
        if ($isunknown({B_BIST_EN, B_MEN, B_BIST_MEN})) begin
          violation("port B BIST_EN, MEN or BIST_MEN unknown");
        end
        if (B_DLY !== 1'b1) begin
          violation("B_DLY is not tied to 1");
        end
        if (B_MEN && $isunknown({B_WEN, B_REN, B_ADDR})) begin
          violation("a port B access with WEN, REN or ADDR unknown");
        end
        if (B_MEN && B_REN) begin
          violation("a read on port B, which only writes");
        end
        if (B_BIST_MEN) begin
          violation("BIST_MEN high on port B");
        end
        if (B_MEN && B_BIST_EN) begin
          violation("port B MEN high while BIST_EN selects the BIST port");
        end
        change = B_BIST_EN != b_bist_en_last;
        if (change && B_MEN) begin
          violation("port B MEN high in the cycle after BIST_EN changed");
        end
        if (change && b_access_last && cycle_before(b_edge_last)) begin
          violation("port B MEN high in the cycle before BIST_EN changed");
        end
        if (B_MEN && B_WEN && A_MEN && A_REN && !A_BIST_EN && A_ADDR == B_ADDR) begin
          violation($sformatf("port A reads and port B writes address %0d in one cycle", A_ADDR));
        end
      end
      b_bist_en_last = B_BIST_EN;
      b_access_last = B_MEN;
      b_edge_last = $realtime;
    end
  end

endmodule

// BINDINGS
bind cta_tb cta_sram_watch u_sram_watch (
  .clk(clk), .rst_n(rst_n), .map_valid(map_valid), .map_ready(map_ready), .map_first(map_data[24]), .pclk(pclk),
  .psel(psel), .penable(penable), .pwrite(pwrite), .paddr(paddr), .pwdata(pwdata), .pready(pready),
  .pslverr(pslverr)
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist cta_sram_monitor #(.ADDRESS_BITS(8), .TWO_PORT(1'b1)) u_monitor (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
  .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
  .A_BIST_ADDR(A_BIST_ADDR),
  .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DLY(B_DLY),
  .B_BIST_EN(B_BIST_EN), .B_BIST_MEN(B_BIST_MEN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist cta_sram_monitor #(.ADDRESS_BITS(8)) u_monitor (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
  .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
  .A_BIST_ADDR(A_BIST_ADDR),
  .B_CLK(1'b0), .B_MEN(1'b0), .B_WEN(1'b0), .B_REN(1'b0), .B_ADDR(8'd0), .B_DLY(1'b1),
  .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist cta_sram_monitor #(.ADDRESS_BITS(6)) u_monitor (
  .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
  .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN),
  .A_BIST_ADDR(A_BIST_ADDR),
  .B_CLK(1'b0), .B_MEN(1'b0), .B_WEN(1'b0), .B_REN(1'b0), .B_ADDR(6'd0), .B_DLY(1'b1),
  .B_BIST_EN(1'b0), .B_BIST_MEN(1'b0)
);
