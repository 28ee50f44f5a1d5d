// Map bus skid buffer, map framing and cell counting.
module cta_ingress (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] map_data,
    input  logic        map_valid,
    output logic        map_ready,

    input  logic        bist_hold,
    input  logic        bist_restart,
    input  logic [1:0]  list_busy,

    output logic        cell_valid,
    output logic        cell_start,     // cell 0 of a new or replacement map
    output logic        cell_replace,   // cell 0 of a replacement map
    output logic [15:0] cell_power,
    output logic [7:0]  cell_azimuth,
    output logic [6:0]  cell_row,
    output logic [7:0]  cell_bin,
    output logic        cell_list,

    output logic        hunting,
    output logic        framing_pulse,
    output logic        idle
);

    // SKID BUFFER
    logic        ready_q;
    logic        head_valid_q;
    logic [24:0] head_q;
    logic        skid_valid_q;
    logic [24:0] skid_q;
    logic        accept;
    logic        head_free;
    logic        skid_valid_next;
    logic        flush;

    // FRAMING STATE
    logic        hunting_q;
    logic [14:0] count_q;           // index of the next cell of the map
    logic        list_q;            // list of the map in progress
    logic        next_list_q;       // list of the next new map
    logic        head_first;
    logic        in_map;
    logic        new_map;
    logic        blocked;
    logic        pop;
    logic        keep;
    logic        framing_error;

    // CELL OUTPUT
    logic        cell_valid_q;
    logic        cell_start_q;
    logic        cell_replace_q;
    logic [15:0] cell_power_q;
    logic [7:0]  cell_azimuth_q;
    logic [14:0] cell_index_q;
    logic        cell_list_q;
    logic        framing_pulse_q;

    // BUFFER CONTROL
    // Cells already in the buffer when a BIST request holds the port keep flowing, so that a map whose last cell
    // was accepted still completes. Only a cell 0 that would start a new map is dropped, with the cell behind it:
    // that map can no longer complete. The restart at the end of the run empties the buffer.
    assign map_ready = ready_q & ~bist_hold & ~bist_restart;
    assign accept = map_valid & map_ready;
    assign head_free = ~head_valid_q | pop;
    assign skid_valid_next = ~head_free & (skid_valid_q | accept);
    assign flush = bist_restart | (bist_hold & head_valid_q & new_map);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else if (flush) begin
            ready_q <= 1'b1;
            head_valid_q <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            ready_q <= ~skid_valid_next;
            if (head_free) begin
                head_valid_q <= skid_valid_q | accept;
            end
            skid_valid_q <= skid_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            head_q <= skid_valid_q ? skid_q : map_data[24:0];
        end
        if (accept & ~head_free) begin
            skid_q <= map_data[24:0];
        end
    end

    // FRAMING DECISION
    // A cell 0 that would start a new map waits in the head while the tracker still holds that map's list, and is
    // never passed on while a BIST request holds the port.
    assign head_first = head_q[24];
    assign in_map = ~hunting_q & (count_q != 15'd0);
    assign new_map = head_first & ~in_map;
    assign blocked = new_map & (list_busy[next_list_q] | bist_hold);
    assign pop = head_valid_q & ~blocked & ~bist_restart;
    assign keep = pop & (head_first | in_map);
    assign framing_error = pop & ~hunting_q & (head_first ? in_map : ~in_map);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hunting_q <= 1'b1;
            count_q <= 15'd0;
            list_q <= 1'b0;
            next_list_q <= 1'b0;
        end else if (bist_restart) begin
            hunting_q <= 1'b1;
            count_q <= 15'd0;
            next_list_q <= 1'b0;
        end else if (pop) begin
            if (head_first) begin
                hunting_q <= 1'b0;
                count_q <= 15'd1;
            end else if (in_map) begin
                count_q <= count_q + 15'd1;
            end else begin
                hunting_q <= 1'b1;
            end
            if (new_map) begin
                list_q <= next_list_q;
                next_list_q <= ~next_list_q;
            end
        end
    end

    // CELL OUTPUT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cell_valid_q <= 1'b0;
            cell_start_q <= 1'b0;
            cell_replace_q <= 1'b0;
            framing_pulse_q <= 1'b0;
        end else begin
            cell_valid_q <= keep;
            cell_start_q <= keep & head_first;
            cell_replace_q <= keep & head_first & in_map;
            framing_pulse_q <= framing_error;
        end
    end

    always_ff @(posedge clk) begin
        if (keep) begin
            cell_power_q <= head_q[15:0];
            cell_azimuth_q <= head_q[23:16];
            cell_index_q <= head_first ? 15'd0 : count_q;
            cell_list_q <= new_map ? next_list_q : list_q;
        end
    end

    assign cell_valid = cell_valid_q;
    assign cell_start = cell_start_q;
    assign cell_replace = cell_replace_q;
    assign cell_power = cell_power_q;
    assign cell_azimuth = cell_azimuth_q;
    assign cell_row = cell_index_q[14:8];
    assign cell_bin = cell_index_q[7:0];
    assign cell_list = cell_list_q;
    assign hunting = hunting_q;
    assign framing_pulse = framing_pulse_q;
    assign idle = ready_q & ~head_valid_q & ~cell_valid_q & ~framing_pulse_q;

endmodule
