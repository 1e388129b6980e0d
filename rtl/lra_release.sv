// Crossing counter and release scheduler
module lra_release
    import lra_pkg::*;
#(
    parameter int BANK_ROWS = 2
) (
    input  logic                         clk,
    input  logic                         rst,
    input  logic                         scan_en,
    input  logic                         bx_strobe,
    input  logic                         orbit_strobe,
    input  logic [CROSSING_BITS-1:0]     active_latency,
    input  logic [1:0]                   active_phase,
    input  logic [CROSSING_BITS-1:0]     active_gap,
    input  logic [NUM_LINKS-1:0]         active_enable,
    input  logic [4*NUM_LINKS-1:0]       active_map,
    input  logic [CROSSING_BITS-1:0]     boundary_latency,
    input  logic [1:0]                   boundary_phase,
    input  logic                         readback_pending,
    input  logic [NUM_LINKS-1:0]         link_desync_status,
    input  logic [NUM_LINKS-1:0]         present_row,
    output logic [CROSSING_BITS-1:0]     counter,
    output logic                         aligned,
    output logic                         orbit_boundary,
    output logic [CROSSING_BITS-1:0]     notice_crossing,
    output logic [BANK_ROWS-1:0]         writer_notice_valid,
    output logic [BANK_ROWS-1:0][CROSSING_BITS-1:0] writer_notice_crossing,
    output logic                         orbit_clear,
    output logic [BANK_ROWS-1:0]         writer_orbit_clear,
    output logic                         receiver_release_valid,
    output logic [SLOT_BITS-1:0]         receiver_release_slot,
    output logic                         receiver_orbit_clear,
    output logic                         clear_valid,
    output logic [SLOT_BITS-1:0]         clear_slot,
    output logic                         bank_read_enable,
    output logic [SLOT_BITS+2:0]         bank_read_address,
    output logic                         rd_valid,
    output logic                         rd_readback,
    output logic [2:0]                   rd_word,
    output logic [CROSSING_BITS-1:0]     rd_crossing,
    output logic [NUM_LINKS-1:0]         rd_present,
    output logic [NUM_LINKS-1:0]         rd_desync,
    output logic [NUM_LINKS-1:0]         rd_enable,
    output logic [4*NUM_LINKS-1:0]       rd_map,
    output logic                         orbit_error,
    output logic                         strobe_error_release,
    output logic                         strobe_error_orbit,
    output logic                         bunch_spacing_error
);

    logic                     bx_pin;
    logic                     orbit_pin;

    logic                     counter_last;
    logic                     counter_wraps;
    logic [CROSSING_BITS-1:0] counter_step;
    logic [CROSSING_BITS-1:0] counter_next;
    logic                     aligned_next;
    logic                     early_orbit;
    logic [1:0]               strobe_age;

    logic [CROSSING_BITS:0]   behind;
    logic [CROSSING_BITS-1:0] step_crossing;
    logic [CROSSING_BITS-1:0] boundary_crossing;
    logic [CROSSING_BITS-1:0] due_crossing;
    logic [1:0]               due_phase;
    logic [1:0]               strobe_phase;
    logic                     release_due;
    logic                     notice_valid;

    logic                     notice_in_gap;
    logic [3:0]               start_age;
    logic                     start_allowed;
    logic                     notice_event;
    logic                     notice_readback;

    logic                     release_valid;
    logic                     release_output;
    logic                     release_readback;
    logic [CROSSING_BITS-1:0] release_crossing;
    logic [NUM_LINKS-1:0]     release_present;
    logic [NUM_LINKS-1:0]     release_desync;
    logic [NUM_LINKS-1:0]     release_enable;
    logic [4*NUM_LINKS-1:0]   release_map;
    logic                     snapshot_clk;
    logic                     release_start;
    logic                     sequence_clk;

    // Register the strobes at the pins
    always_ff @(posedge clk) begin
        bx_pin <= bx_strobe;
        orbit_pin <= orbit_strobe;
    end

    // Count crossings
    assign counter_last = counter == CROSSING_BITS'(LAST_CROSSING);
    assign counter_wraps = orbit_pin || counter_last;
    assign counter_step = counter + 1'b1;
    assign counter_next = counter_wraps ? '0 : counter_step;
    assign aligned_next = aligned || orbit_pin;
    assign orbit_boundary = bx_pin && counter_wraps;

    always_ff @(posedge clk) begin
        if (rst) begin
            counter <= '0;
            aligned <= 1'b0;
        end else if (bx_pin) begin
            counter <= counter_next;
            aligned <= aligned_next;
        end
    end

    // Check the orbit strobe
    assign early_orbit = aligned && bx_pin && orbit_pin && !counter_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            orbit_error <= 1'b0;
            strobe_error_orbit <= 1'b0;
        end else begin
            orbit_error <= aligned && bx_pin && orbit_pin != counter_last;
            strobe_error_orbit <= aligned && orbit_pin && !bx_pin;
        end
    end

    // Register the orbit clear once for the scoreboard, each row of writers and the receivers
    // Synthesis merges registers that share their inputs, so every copy is kept to bound its load.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            orbit_clear <= 1'b0;
        end else begin
            orbit_clear <= early_orbit;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            receiver_orbit_clear <= 1'b0;
        end else begin
            receiver_orbit_clear <= early_orbit;
        end
    end

    // Check the bunch-strobe spacing
    always_ff @(posedge clk) begin
        if (rst) begin
            strobe_age <= 2'd3;
            bunch_spacing_error <= 1'b0;
        end else begin
            if (bx_pin) begin
                strobe_age <= 2'd1;
            end else if (strobe_age != 2'd3) begin
                strobe_age <= strobe_age + 2'd1;
            end
            bunch_spacing_error <= aligned && bx_pin && strobe_age != 2'd2;
        end
    end

    // Find the crossing that this strobe releases
    // The strobe of an orbit boundary already releases with the set copied there, so its crossing is
    // 3564 - L with the boundary's latency. Both forms are computed from registers and selected late.
    assign behind = {1'b0, counter_step} - {1'b0, active_latency};
    assign step_crossing = behind[CROSSING_BITS] ? behind[CROSSING_BITS-1:0] + CROSSING_BITS'(ORBIT_CROSSINGS)
                                                 : behind[CROSSING_BITS-1:0];
    assign boundary_crossing = CROSSING_BITS'(ORBIT_CROSSINGS) - boundary_latency;
    assign due_crossing = counter_wraps ? boundary_crossing : step_crossing;

    // Take the phase from the low bits alone, because the orbit length is a multiple of four
    assign due_phase = counter_wraps ? 2'd0 - boundary_latency[1:0] : counter_step[1:0] - active_latency[1:0];
    assign strobe_phase = counter_wraps ? boundary_phase : active_phase;
    assign release_due = bx_pin && aligned_next && due_phase == strobe_phase;

    // Load the release notice, one cycle ahead of the release
    // This copy serves the scoreboard read and the output decision only.
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            notice_valid <= 1'b0;
        end else begin
            notice_valid <= release_due;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (release_due) begin
            notice_crossing <= due_crossing;
        end
    end

    // Copy the notice and the orbit clear for each row of writers
    for (genvar row = 0; row < BANK_ROWS; row++) begin : g_row
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                writer_notice_valid[row] <= 1'b0;
                writer_orbit_clear[row] <= 1'b0;
            end else begin
                writer_notice_valid[row] <= release_due;
                writer_orbit_clear[row] <= early_orbit;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (release_due) begin
                writer_notice_crossing[row] <= due_crossing;
            end
        end
    end

    // Decide on output in the notice cycle
    assign notice_in_gap = at_least(notice_crossing, active_gap);
    assign start_allowed = start_age[3];
    assign notice_event = notice_valid && start_allowed && !notice_in_gap;
    assign notice_readback = notice_valid && start_allowed && notice_in_gap && readback_pending;

    // Count cycles since the last notice with output, up to eight
    always_ff @(posedge clk) begin
        if (rst) begin
            start_age <= 4'd8;
        end else if (notice_event || notice_readback) begin
            start_age <= 4'd1;
        end else if (!start_allowed) begin
            start_age <= start_age + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            strobe_error_release <= 1'b0;
        end else begin
            strobe_error_release <= notice_valid && !start_allowed;
        end
    end

    // Load the release register
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            release_valid <= 1'b0;
            release_output <= 1'b0;
            release_readback <= 1'b0;
        end else begin
            release_valid <= notice_valid;
            release_output <= notice_event || notice_readback;
            release_readback <= notice_readback;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (notice_valid) begin
            release_crossing <= notice_crossing;
        end
    end

    assign clear_valid = release_valid;
    assign clear_slot = slot_of(release_crossing);

    // Copy the release for the receivers' duplicate rule
    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            receiver_release_valid <= 1'b0;
        end else begin
            receiver_release_valid <= notice_valid;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (notice_valid) begin
            receiver_release_slot <= slot_of(notice_crossing);
        end
    end

    // Take the settings snapshot
    lra_clock_gate u_snapshot_gate (
        .clk        (clk),
        .enable     (notice_event || notice_readback),
        .test_enable(scan_en),
        .gated_clk  (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        release_present <= present_row;
        release_desync <= link_desync_status;
        release_enable <= active_enable;
        release_map <= active_map;
    end

    // Step the bank read address
    always_ff @(posedge clk) begin
        if (rst) begin
            bank_read_enable <= 1'b0;
        end else if (notice_event) begin
            bank_read_enable <= 1'b1;
        end else if (bank_read_address[2:0] == 3'd7) begin
            bank_read_enable <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (notice_event) begin
            bank_read_address <= {slot_of(notice_crossing), 3'd0};
        end else if (bank_read_enable) begin
            bank_read_address[2:0] <= bank_read_address[2:0] + 3'd1;
        end
    end

    // Drive the read stage to the lanes
    assign release_start = release_valid && release_output;

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
            rd_word <= 3'd0;
            rd_readback <= 1'b0;
        end else if (release_start) begin
            rd_valid <= 1'b1;
            rd_word <= 3'd0;
            rd_readback <= release_readback;
        end else if (rd_valid) begin
            rd_valid <= rd_word != 3'd7;
            rd_word <= rd_word + 3'd1;
        end
    end

    lra_clock_gate u_sequence_gate (
        .clk        (clk),
        .enable     (release_start),
        .test_enable(scan_en),
        .gated_clk  (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
        rd_crossing <= release_crossing;
        rd_present <= release_present;
        rd_desync <= release_desync;
        rd_enable <= release_enable;
        rd_map <= release_map;
    end

    // Check the eight-cycle spacing of output starts
    // The guard skips the first two edges, where rst still has its start value behind the pin's two registers.
    assert property (@(posedge clk) disable iff (rst)
        !$past(1'b1, 2) || !(rd_valid && rd_word == 3'd0) || !$past(rd_valid) || $past(rd_word) == 3'd7)
        else $error("output start less than eight cycles after the last one");

    assert property (@(posedge clk) disable iff (rst)
        !$past(1'b1, 2) || !(rd_valid && rd_word != 3'd0) || ($past(rd_valid) && $past(rd_word) == rd_word - 3'd1))
        else $error("read stage word %0d out of sequence", rd_word);

endmodule
