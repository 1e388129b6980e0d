// Link reassembler
module lra
    import lra_pkg::*;
#(
    parameter int EB_DEPTH = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 bx_strobe,
    input  logic                 orbit_strobe,
    input  logic [BEAT_BITS-1:0] link_data,
    input  logic [NUM_LINKS-1:0] link_valid,
    input  logic [NUM_LINKS-1:0] link_first,
    output logic [BEAT_BITS-1:0] out_data,
    output logic                 out_valid,
    output logic                 out_first,
    output logic                 out_last,
    output logic                 out_readback,
    input  logic                 scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [NUM_LINKS-1:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [NUM_LINKS-1:0] scan_out
);

    // Macro rows, links 0 to 4 in the north row
    localparam int BANK_ROWS = 2;
    localparam int ROW_LINKS = NUM_LINKS / BANK_ROWS;

    // Reset
    logic rst_n_meta;
    logic rst_n_sync;
    logic rst;

    // Release
    logic [CROSSING_BITS-1:0] counter;
    logic                     aligned;
    logic                     orbit_boundary;
    logic [CROSSING_BITS-1:0] notice_crossing;
    logic [BANK_ROWS-1:0]     writer_notice_valid;
    logic [BANK_ROWS-1:0][CROSSING_BITS-1:0] writer_notice_crossing;
    logic                     orbit_clear;
    logic [BANK_ROWS-1:0]     writer_orbit_clear;
    logic                     receiver_release_valid;
    logic [SLOT_BITS-1:0]     receiver_release_slot;
    logic                     receiver_orbit_clear;
    logic                     clear_valid;
    logic [SLOT_BITS-1:0]     clear_slot;
    logic                     bank_read_enable;
    logic [SLOT_BITS+2:0]     bank_read_address;
    logic [NUM_LINKS-1:0]     present_row;
    logic                     rd_valid;
    logic                     rd_readback;
    logic [2:0]               rd_word;
    logic [CROSSING_BITS-1:0] rd_crossing;
    logic [NUM_LINKS-1:0]     rd_present;
    logic [NUM_LINKS-1:0]     rd_desync;
    logic [NUM_LINKS-1:0]     rd_enable;
    logic [4*NUM_LINKS-1:0]   rd_map;
    logic                     orbit_error;
    logic                     strobe_error_release;
    logic                     strobe_error_orbit;
    logic                     bunch_spacing_error;

    // Links, writers and banks
    logic [NUM_LINKS-1:0]                 write_valid;
    logic [NUM_LINKS-1:0][2:0]            write_word;
    logic [NUM_LINKS-1:0][WORD_BITS-1:0]  write_data;
    logic [NUM_LINKS-1:0]                 bank_write_enable;
    logic [NUM_LINKS-1:0][SLOT_BITS+2:0]  bank_write_address;
    logic [NUM_LINKS-1:0][WORD_BITS-1:0]  bank_write_data;
    logic [NUM_LINKS-1:0][WORD_BITS-1:0]  bank_read_data;
    logic [NUM_LINKS-1:0]                 set_valid;
    logic [NUM_LINKS-1:0][SLOT_BITS-1:0]  set_slot;
    logic [NUM_LINKS-1:0]                 link_length_error;
    logic [NUM_LINKS-1:0]                 link_crc_error;
    logic [NUM_LINKS-1:0]                 link_header_error;
    logic [NUM_LINKS-1:0]                 link_desync_drop;
    logic [NUM_LINKS-1:0]                 link_late_drop;
    logic [NUM_LINKS-1:0]                 link_cancel;
    logic [NUM_LINKS-1:0]                 link_desync_status;
    // verilator lint_off UNUSEDSIGNAL
    logic [NUM_LINKS-1:0]                 link_config_apply;
    logic [NUM_LINKS-1:0][4:0][WORD_BITS-1:0] link_config_words;
    // verilator lint_on UNUSEDSIGNAL

    // Configuration
    logic                     config_apply;
    logic [WORD_BITS-1:0]     config_word1;
    logic [WORD_BITS-1:0]     config_word2;
    logic [WORD_BITS-1:0]     config_word3;
    logic [WORD_BITS-1:0]     config_word4;
    logic [WORD_BITS-1:0]     config_word5;
    logic [CROSSING_BITS-1:0] active_latency;
    logic [1:0]               active_phase;
    logic [CROSSING_BITS-1:0] active_gap;
    logic [NUM_LINKS-1:0]     active_enable;
    logic [4*NUM_LINKS-1:0]   active_map;
    logic [CROSSING_BITS-1:0] boundary_latency;
    logic [1:0]               boundary_phase;
    logic [CROSSING_BITS-1:0] shadow_latency;
    logic [1:0]               shadow_phase;
    logic [CROSSING_BITS-1:0] shadow_gap;
    logic [NUM_LINKS-1:0]     shadow_enable;
    logic [4*NUM_LINKS-1:0]   shadow_map;
    logic                     shadow_legal;
    logic                     readback_pending;
    logic                     settings_rejected;
    logic                     clear_counters;

    // Lanes and output
    logic [NUM_LINKS-1:0][WORD_BITS-1:0] lane_data;
    logic [NUM_LINKS-1:0]                lane_empty;
    logic [NUM_LINKS-1:0]                lane_desync;
    logic [NUM_LINKS-1:0]                count_missing;
    logic [NUM_LINKS-1:0]                count_mismatch;
    logic                                map_valid;
    logic                                map_readback;
    logic [2:0]                          map_word;
    logic [CROSSING_BITS-1:0]            map_crossing;
    logic [NUM_LINKS-1:0][WORD_BITS-1:0] map_data;
    logic [NUM_LINKS-1:0]                map_empty;
    logic [NUM_LINKS-1:0]                map_desync;
    logic                                event_sent;

    // Monitor
    logic [NUM_LINKS-1:0][15:0] late_count;
    logic [NUM_LINKS-1:0][15:0] desync_count;
    logic [NUM_LINKS-1:0][15:0] crc_error_count;
    logic [NUM_LINKS-1:0][15:0] length_error_count;
    logic [NUM_LINKS-1:0][15:0] header_error_count;
    logic [NUM_LINKS-1:0][15:0] missing_count;
    logic [15:0]                orbit_error_count;
    logic [15:0]                strobe_error_count;
    logic [15:0]                spacing_error_count;
    logic [15:0]                rejected_count;
    logic [15:0]                mismatch_count;
    logic [31:0]                event_count;
    logic [NUM_LINKS-1:0]       missing_flag;
    logic [NUM_LINKS-1:0]       late_flag;
    logic [NUM_LINKS-1:0]       desync_flag;
    logic [NUM_LINKS-1:0]       frame_error_flag;
    logic                       rejected_flag;

    // Register the reset twice at its pin
    always_ff @(posedge clk) begin
        rst_n_meta <= rst_n;
        rst_n_sync <= rst_n_meta;
    end

    assign rst = !rst_n_sync;

    // Tie the scan outputs until scan insertion
    assign scan_out = '0;

    // Count crossings and schedule releases
    lra_release #(
        .BANK_ROWS(BANK_ROWS)
    ) u_release (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .bx_strobe             (bx_strobe),
        .orbit_strobe          (orbit_strobe),
        .active_latency        (active_latency),
        .active_phase          (active_phase),
        .active_gap            (active_gap),
        .active_enable         (active_enable),
        .active_map            (active_map),
        .boundary_latency      (boundary_latency),
        .boundary_phase        (boundary_phase),
        .readback_pending      (readback_pending),
        .link_desync_status    (link_desync_status),
        .present_row           (present_row),
        .counter               (counter),
        .aligned               (aligned),
        .orbit_boundary        (orbit_boundary),
        .notice_crossing       (notice_crossing),
        .writer_notice_valid   (writer_notice_valid),
        .writer_notice_crossing(writer_notice_crossing),
        .orbit_clear           (orbit_clear),
        .writer_orbit_clear    (writer_orbit_clear),
        .receiver_release_valid(receiver_release_valid),
        .receiver_release_slot (receiver_release_slot),
        .receiver_orbit_clear  (receiver_orbit_clear),
        .clear_valid           (clear_valid),
        .clear_slot            (clear_slot),
        .bank_read_enable      (bank_read_enable),
        .bank_read_address     (bank_read_address),
        .rd_valid              (rd_valid),
        .rd_readback           (rd_readback),
        .rd_word               (rd_word),
        .rd_crossing           (rd_crossing),
        .rd_present            (rd_present),
        .rd_desync             (rd_desync),
        .rd_enable             (rd_enable),
        .rd_map                (rd_map),
        .orbit_error           (orbit_error),
        .strobe_error_release  (strobe_error_release),
        .strobe_error_orbit    (strobe_error_orbit),
        .bunch_spacing_error   (bunch_spacing_error)
    );

    // Scoreboard
    lra_scoreboard u_scoreboard (
        .clk        (clk),
        .rst        (rst),
        .set_valid  (set_valid),
        .set_slot   (set_slot),
        .clear_valid(clear_valid),
        .clear_slot (clear_slot),
        .orbit_clear(orbit_clear),
        .read_slot  (slot_of(notice_crossing)),
        .read_row   (present_row)
    );

    // Link receivers, writers, banks and lanes
    for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
        lra_link_rx #(
            .LINK    (link),
            .EB_DEPTH(EB_DEPTH)
        ) u_rx (
            .clk            (clk),
            .rst            (rst),
            .scan_en        (scan_en),
            .link_data      (link_data[WORD_BITS*link +: WORD_BITS]),
            .link_valid     (link_valid[link]),
            .link_first     (link_first[link]),
            .counter        (counter),
            .aligned        (aligned),
            .active_latency (active_latency),
            .active_phase   (active_phase),
            .active_gap     (active_gap),
            .release_valid  (receiver_release_valid),
            .release_slot   (receiver_release_slot),
            .orbit_clear    (receiver_orbit_clear),
            .write_valid    (write_valid[link]),
            .write_word     (write_word[link]),
            .write_data     (write_data[link]),
            .length_error   (link_length_error[link]),
            .crc_error      (link_crc_error[link]),
            .header_error   (link_header_error[link]),
            .desync_drop    (link_desync_drop[link]),
            .late_drop      (link_late_drop[link]),
            .desync_status  (link_desync_status[link]),
            .config_apply   (link_config_apply[link]),
            .config_word1   (link_config_words[link][0]),
            .config_word2   (link_config_words[link][1]),
            .config_word3   (link_config_words[link][2]),
            .config_word4   (link_config_words[link][3]),
            .config_word5   (link_config_words[link][4])
        );

        lra_bank_writer u_writer (
            .clk               (clk),
            .rst               (rst),
            .write_valid       (write_valid[link]),
            .write_word        (write_word[link]),
            .write_data        (write_data[link]),
            .notice_valid      (writer_notice_valid[link / ROW_LINKS]),
            .notice_crossing   (writer_notice_crossing[link / ROW_LINKS]),
            .orbit_clear       (writer_orbit_clear[link / ROW_LINKS]),
            .bank_write_enable (bank_write_enable[link]),
            .bank_write_address(bank_write_address[link]),
            .bank_write_data   (bank_write_data[link]),
            .set_valid         (set_valid[link]),
            .set_slot          (set_slot[link]),
            .cancel            (link_cancel[link])
        );

        lra_slice_bank u_bank (
            .clk           (clk),
            .rst           (rst),
            .write_enable  (bank_write_enable[link]),
            .write_address (bank_write_address[link]),
            .write_data    (bank_write_data[link]),
            .read_enable   (bank_read_enable),
            .read_address  (bank_read_address),
            .read_data     (bank_read_data[link])
        );

        lra_merge_lane u_lane (
            .clk           (clk),
            .rst           (rst),
            .scan_en       (scan_en),
            .bank_read_data(bank_read_data[link]),
            .rd_valid      (rd_valid),
            .rd_readback   (rd_readback),
            .rd_word       (rd_word),
            .rd_crossing   (rd_crossing),
            .rd_present    (rd_present[link]),
            .rd_desync     (rd_desync[link]),
            .rd_enable     (rd_enable[link]),
            .lane_data     (lane_data[link]),
            .lane_empty    (lane_empty[link]),
            .lane_desync   (lane_desync[link]),
            .count_missing (count_missing[link]),
            .count_mismatch(count_mismatch[link])
        );
    end

    // Take configuration frames from link 0
    assign config_apply = link_config_apply[0];
    assign config_word1 = link_config_words[0][0];
    assign config_word2 = link_config_words[0][1];
    assign config_word3 = link_config_words[0][2];
    assign config_word4 = link_config_words[0][3];
    assign config_word5 = link_config_words[0][4];

    // Configuration
    lra_config u_config (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .config_apply     (config_apply),
        .config_word1     (config_word1),
        .config_word2     (config_word2),
        .config_word3     (config_word3),
        .config_word4     (config_word4),
        .config_word5     (config_word5),
        .orbit_boundary   (orbit_boundary),
        .aligned          (aligned),
        .rd_valid         (rd_valid),
        .rd_readback      (rd_readback),
        .rd_word          (rd_word),
        .active_latency   (active_latency),
        .active_phase     (active_phase),
        .active_gap       (active_gap),
        .active_enable    (active_enable),
        .active_map       (active_map),
        .boundary_latency (boundary_latency),
        .boundary_phase   (boundary_phase),
        .shadow_latency   (shadow_latency),
        .shadow_phase     (shadow_phase),
        .shadow_gap       (shadow_gap),
        .shadow_enable    (shadow_enable),
        .shadow_map       (shadow_map),
        .shadow_legal     (shadow_legal),
        .readback_pending (readback_pending),
        .settings_rejected(settings_rejected),
        .clear_counters   (clear_counters)
    );

    // Position map
    lra_position_map u_position_map (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .rd_valid    (rd_valid),
        .rd_readback (rd_readback),
        .rd_word     (rd_word),
        .rd_crossing (rd_crossing),
        .rd_map      (rd_map),
        .lane_data   (lane_data),
        .lane_empty  (lane_empty),
        .lane_desync (lane_desync),
        .map_valid   (map_valid),
        .map_readback(map_readback),
        .map_word    (map_word),
        .map_crossing(map_crossing),
        .map_data    (map_data),
        .map_empty   (map_empty),
        .map_desync  (map_desync)
    );

    // Output framer
    lra_framer u_framer (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .map_valid          (map_valid),
        .map_readback       (map_readback),
        .map_word           (map_word),
        .map_crossing       (map_crossing),
        .map_data           (map_data),
        .map_empty          (map_empty),
        .map_desync         (map_desync),
        .active_latency     (active_latency),
        .active_phase       (active_phase),
        .active_gap         (active_gap),
        .active_enable      (active_enable),
        .active_map         (active_map),
        .shadow_latency     (shadow_latency),
        .shadow_phase       (shadow_phase),
        .shadow_gap         (shadow_gap),
        .shadow_enable      (shadow_enable),
        .shadow_map         (shadow_map),
        .shadow_legal       (shadow_legal),
        .link_desync_status (link_desync_status),
        .late_count         (late_count),
        .desync_count       (desync_count),
        .crc_error_count    (crc_error_count),
        .length_error_count (length_error_count),
        .header_error_count (header_error_count),
        .missing_count      (missing_count),
        .orbit_error_count  (orbit_error_count),
        .strobe_error_count (strobe_error_count),
        .spacing_error_count(spacing_error_count),
        .rejected_count     (rejected_count),
        .mismatch_count     (mismatch_count),
        .event_count        (event_count),
        .missing_flag       (missing_flag),
        .late_flag          (late_flag),
        .desync_flag        (desync_flag),
        .frame_error_flag   (frame_error_flag),
        .rejected_flag      (rejected_flag),
        .out_data           (out_data),
        .out_valid          (out_valid),
        .out_first          (out_first),
        .out_last           (out_last),
        .out_readback       (out_readback),
        .event_sent         (event_sent)
    );

    // Monitor
    lra_monitor u_monitor (
        .clk                 (clk),
        .rst                 (rst),
        .link_length_error   (link_length_error),
        .link_crc_error      (link_crc_error),
        .link_header_error   (link_header_error),
        .link_desync_drop    (link_desync_drop),
        .link_late_drop      (link_late_drop),
        .link_cancel         (link_cancel),
        .count_missing       (count_missing),
        .count_mismatch      (count_mismatch),
        .orbit_error         (orbit_error),
        .strobe_error_release(strobe_error_release),
        .strobe_error_orbit  (strobe_error_orbit),
        .bunch_spacing_error (bunch_spacing_error),
        .settings_rejected   (settings_rejected),
        .event_sent          (event_sent),
        .clear_counters      (clear_counters),
        .late_count          (late_count),
        .desync_count        (desync_count),
        .crc_error_count     (crc_error_count),
        .length_error_count  (length_error_count),
        .header_error_count  (header_error_count),
        .missing_count       (missing_count),
        .orbit_error_count   (orbit_error_count),
        .strobe_error_count  (strobe_error_count),
        .spacing_error_count (spacing_error_count),
        .rejected_count      (rejected_count),
        .mismatch_count      (mismatch_count),
        .event_count         (event_count),
        .missing_flag        (missing_flag),
        .late_flag           (late_flag),
        .desync_flag         (desync_flag),
        .frame_error_flag    (frame_error_flag),
        .rejected_flag       (rejected_flag)
    );

endmodule
