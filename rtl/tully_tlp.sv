// ----------------------------------------------------------------
// tully_tlp.sv: PCIe flit-mode TLP request generator, x8
// ----------------------------------------------------------------
module tully_tlp #(
  parameter int ISSUE_ENTRIES = 24
) (
  // Link clock and reset
  input  logic         lclk,
  input  logic         lrst_n,

  // Fabric request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_kind,
  input  logic [63:0]  req_addr,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_be,
  input  logic [15:0]  req_id,
  input  logic [6:0]   req_len,
  input  logic         req_last,

  // Fabric response
  output logic         rsp_valid,
  output logic [511:0] rsp_data,
  output logic [15:0]  rsp_id,
  output logic [11:0]  rsp_offset,
  output logic         rsp_last,
  output logic         rsp_error,

  // Completer neighbor
  input  logic         cpl_hdr_valid,
  output logic         cpl_hdr_ready,
  input  logic [127:0] cpl_hdr,
  output logic         cpl_grant_valid,
  output logic [7:0]   cpl_grant_handle,
  input  logic         cpl_data_valid,
  input  logic [511:0] cpl_data,

  // TX lanes
  output logic [255:0] tx0_data,
  output logic [7:0]   tx0_ctrl,
  output logic         tx_ck0,
  output logic [255:0] tx1_data,
  output logic [7:0]   tx1_ctrl,
  output logic         tx_ck1,

  // RX lanes
  input  logic [255:0] rx0_data,
  input  logic [7:0]   rx0_ctrl,
  input  logic         rx_ck0,
  input  logic         rx_rst0_n,
  input  logic [255:0] rx1_data,
  input  logic [7:0]   rx1_ctrl,
  input  logic         rx_ck1,
  input  logic         rx_rst1_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_ck
);

  localparam int NP_WINDOW = ISSUE_ENTRIES - 16 > 8 ? ISSUE_ENTRIES - 16 : 8;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  logic clk;
  logic rst_n;
  logic rx_clk0;
  logic rx_clk1;

  clock_mux u_lclk_mux (
    .clk_func    (lclk),
    .clk_test    (scan_ck),
    .select_test (test_mode),
    .clk_out     (clk)
  );

  clock_mux u_rx_ck0_mux (
    .clk_func    (rx_ck0),
    .clk_test    (scan_ck),
    .select_test (test_mode),
    .clk_out     (rx_clk0)
  );

  clock_mux u_rx_ck1_mux (
    .clk_func    (rx_ck1),
    .clk_test    (scan_ck),
    .select_test (test_mode),
    .clk_out     (rx_clk1)
  );

  reset_sync u_lrst_sync (
    .clk         (clk),
    .async_rst_n (lrst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_n)
  );

  // The two ready ports fall as soon as lrst_n is asserted. Each follows
  // a synchronizer of its own placed by its port, because the domain's
  // synchronizer sits by the east pin. Both release no later than the
  // units' copies below.
  logic req_port_rst_n;
  logic cpl_port_rst_n;

  reset_sync u_req_port_sync (
    .clk         (clk),
    .async_rst_n (lrst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (req_port_rst_n)
  );

  reset_sync u_cpl_port_sync (
    .clk         (clk),
    .async_rst_n (lrst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (cpl_port_rst_n)
  );

  // Each unit takes its reset from a registered copy placed beside it,
  // because the synchronized reset alone fans out to every flop of the
  // die. All copies release on the same edge.
  logic fabric_intake_rst_n;
  logic window_map_rst_n;
  logic posted_queue_rst_n;
  logic np_queue_rst_n;
  logic cpl_slots_rst_n;
  logic issue_arbiter_rst_n;
  logic credit_tracker_rst_n;
  logic tlp_packer_rst_n;
  logic tx_lane0_rst_n;
  logic tx_lane1_rst_n;
  logic rx_lane0_rst_n;
  logic rx_lane1_rst_n;
  logic flit_receiver_rst_n;
  logic tag_allocator_rst_n;
  logic cpl_receiver_rst_n;

  reset_copy u_fabric_intake_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (fabric_intake_rst_n)
  );

  reset_copy u_window_map_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (window_map_rst_n)
  );

  reset_copy u_posted_queue_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (posted_queue_rst_n)
  );

  reset_copy u_np_queue_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (np_queue_rst_n)
  );

  reset_copy u_cpl_slots_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (cpl_slots_rst_n)
  );

  reset_copy u_issue_arbiter_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (issue_arbiter_rst_n)
  );

  reset_copy u_credit_tracker_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (credit_tracker_rst_n)
  );

  reset_copy u_tlp_packer_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (tlp_packer_rst_n)
  );

  reset_copy u_tx_lane0_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (tx_lane0_rst_n)
  );

  reset_copy u_tx_lane1_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (tx_lane1_rst_n)
  );

  reset_copy u_rx_lane0_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rx_lane0_rst_n)
  );

  reset_copy u_rx_lane1_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rx_lane1_rst_n)
  );

  reset_copy u_flit_receiver_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (flit_receiver_rst_n)
  );

  reset_copy u_tag_allocator_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (tag_allocator_rst_n)
  );

  reset_copy u_cpl_receiver_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (cpl_receiver_rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // Request path
  // ----------------------------------------------------------------

  logic                    lookup_load;
  logic [51:0]             lookup_page;
  logic                    window_lookup_hit;
  logic                    select_load;
  logic                    window_hit;
  logic [2:0]              window_index;
  logic [51:0]             select_page;
  logic [51:0]             window_page;
  logic [51:0]             window_page_next;
  logic [15:0]             window_requester_id;
  logic [2:0]              window_tc;
  logic                    window_ro;
  logic                    window_ido;
  logic [7:0][15:0]        requester_ids;
  logic                    cfg_write;
  logic [4:0]              cfg_index;
  logic [63:0]             cfg_data;
  logic [7:0]              cfg_be;
  logic [63:0]             cfg_read_data;
  logic                    cfg_requester_id_change;
  logic                    pq_beat_valid;
  logic                    pq_beat_ready;
  logic [511:0]            pq_beat_data;
  logic                    pq_hdr_valid;
  logic                    pq_hdr_ready;
  logic [63:2]             pq_hdr_addr;
  logic [6:0]              pq_hdr_length;
  logic [3:0]              pq_hdr_first_be;
  logic [3:0]              pq_hdr_last_be;
  logic [15:0]             pq_hdr_requester_id;
  logic [2:0]              pq_hdr_tc;
  logic                    pq_hdr_ro;
  logic                    pq_hdr_ido;
  logic [5:0]              pq_hdr_start_dw;
  logic [2:0]              pq_hdr_release_beats;
  logic                    pq_hdr_packet_end;
  logic                    np_push_valid;
  logic                    np_push_ready;
  logic [127:0]            np_push_entry;
  logic                    intake_rsp_valid;
  logic                    intake_rsp_ready;
  logic [15:0]             intake_rsp_id;
  logic                    intake_rsp_error;
  logic [63:0]             intake_rsp_data;
  logic [31:0]             cfg_timeout_period;
  logic [15:0]             stat_unknown_tag;
  logic [15:0]             stat_overflow;
  logic [15:0]             stat_timeout;
  logic [9:0]              posted_count;
  logic [7:0][8:0]         window_posted_delta;
  logic [8:0]              floor_posted_delta;
  logic [1:0]              writes_pending;
  logic                    write_settled;
  logic [1:0]              configs_pending;

  fabric_intake u_fabric_intake (
    .clk                     (clk),
    .rst_n                   (fabric_intake_rst_n),
    .port_rst_n              (req_port_rst_n),
    .scan_en                 (scan_en),
    .req_valid               (req_valid),
    .req_ready               (req_ready),
    .req_kind                (req_kind),
    .req_addr                (req_addr),
    .req_data                (req_data),
    .req_be                  (req_be),
    .req_id                  (req_id),
    .req_len                 (req_len),
    .req_last                (req_last),
    .lookup_load             (lookup_load),
    .lookup_page             (lookup_page),
    .lookup_hit              (window_lookup_hit),
    .select_load             (select_load),
    .select_page             (select_page),
    .window_hit              (window_hit),
    .window_index            (window_index),
    .window_page             (window_page),
    .window_page_next        (window_page_next),
    .window_requester_id     (window_requester_id),
    .window_tc               (window_tc),
    .window_ro               (window_ro),
    .window_ido              (window_ido),
    .requester_ids           (requester_ids),
    .cfg_write               (cfg_write),
    .cfg_index               (cfg_index),
    .cfg_data                (cfg_data),
    .cfg_be                  (cfg_be),
    .cfg_read_data           (cfg_read_data),
    .cfg_requester_id_change (cfg_requester_id_change),
    .pq_beat_valid           (pq_beat_valid),
    .pq_beat_ready           (pq_beat_ready),
    .pq_beat_data            (pq_beat_data),
    .pq_hdr_valid            (pq_hdr_valid),
    .pq_hdr_ready            (pq_hdr_ready),
    .pq_hdr_addr             (pq_hdr_addr),
    .pq_hdr_length           (pq_hdr_length),
    .pq_hdr_first_be         (pq_hdr_first_be),
    .pq_hdr_last_be          (pq_hdr_last_be),
    .pq_hdr_requester_id     (pq_hdr_requester_id),
    .pq_hdr_tc               (pq_hdr_tc),
    .pq_hdr_ro               (pq_hdr_ro),
    .pq_hdr_ido              (pq_hdr_ido),
    .pq_hdr_start_dw         (pq_hdr_start_dw),
    .pq_hdr_release_beats    (pq_hdr_release_beats),
    .pq_hdr_packet_end       (pq_hdr_packet_end),
    .np_push_valid           (np_push_valid),
    .np_push_ready           (np_push_ready),
    .np_push_entry           (np_push_entry),
    .intake_rsp_valid        (intake_rsp_valid),
    .intake_rsp_ready        (intake_rsp_ready),
    .intake_rsp_id           (intake_rsp_id),
    .intake_rsp_error        (intake_rsp_error),
    .intake_rsp_data         (intake_rsp_data),
    .cfg_timeout_period      (cfg_timeout_period),
    .stat_unknown_tag        (stat_unknown_tag),
    .stat_overflow           (stat_overflow),
    .stat_timeout            (stat_timeout),
    .posted_count            (posted_count),
    .window_posted_delta     (window_posted_delta),
    .floor_posted_delta      (floor_posted_delta),
    .writes_pending          (writes_pending),
    .write_settled           (write_settled),
    .configs_pending         (configs_pending)
  );

  window_map u_window_map (
    .clk                     (clk),
    .rst_n                   (window_map_rst_n),
    .scan_en                 (scan_en),
    .lookup_load             (lookup_load),
    .lookup_page             (lookup_page),
    .lookup_hit              (window_lookup_hit),
    .select_load             (select_load),
    .select_page             (select_page),
    .window_hit              (window_hit),
    .window_index            (window_index),
    .window_page             (window_page),
    .window_page_next        (window_page_next),
    .window_requester_id     (window_requester_id),
    .window_tc               (window_tc),
    .window_ro               (window_ro),
    .window_ido              (window_ido),
    .cfg_write               (cfg_write),
    .cfg_index               (cfg_index),
    .cfg_data                (cfg_data),
    .cfg_be                  (cfg_be),
    .cfg_read_data           (cfg_read_data),
    .cfg_requester_id_change (cfg_requester_id_change),
    .requester_ids           (requester_ids)
  );

  // ----------------------------------------------------------------
  // Queues
  // ----------------------------------------------------------------

  logic                        ph_valid;
  logic [6:0]                  ph_length;
  logic                        ph_enqueue;
  logic [63:2]                 ph_addr;
  logic [3:0]                  ph_first_be;
  logic [3:0]                  ph_last_be;
  logic [15:0]                 ph_requester_id;
  logic [2:0]                  ph_tc;
  logic                        ph_ro;
  logic                        ph_ido;
  logic [3:0]                  ph_start_dw;
  logic [2:0]                  ph_first_beat;
  logic [2:0]                  ph_release_beats;
  logic                        ph_pop;
  logic [2:0]                  pq_read_index_a;
  logic [511:0]                pq_read_data_a;
  logic [2:0]                  pq_read_index_b;
  logic [511:0]                pq_read_data_b;
  logic [3:0]                  pq_release_beats;
  logic [NP_WINDOW-1:0]        np_valid;
  logic [NP_WINDOW-1:0][127:0] np_entry;
  logic [NP_WINDOW-1:0]        np_new;
  logic [7:0]                  np_pending;
  logic [NP_WINDOW-1:0]        np_release;
  logic [15:0]                 slot_ready;
  logic [15:0]                 slot_new;
  logic [15:0][95:0]           slot_header;
  logic [15:0][9:0]            slot_posted_count;
  logic [15:0][8:0]            slot_posted_delta;
  logic [15:0][2:0]            slot_buffer_beat;
  logic [15:0]                 slot_release;
  logic [2:0]                  cpl_buffer_read_index;
  logic [511:0]                cpl_buffer_read_data;
  logic                        cpl_buffer_release;
  logic [2:0]                  cpl_buffer_release_beats;

  posted_queue u_posted_queue (
    .clk                  (clk),
    .rst_n                (posted_queue_rst_n),
    .scan_en              (scan_en),
    .pq_beat_valid        (pq_beat_valid),
    .pq_beat_ready        (pq_beat_ready),
    .pq_beat_data         (pq_beat_data),
    .pq_hdr_valid         (pq_hdr_valid),
    .pq_hdr_ready         (pq_hdr_ready),
    .pq_hdr_addr          (pq_hdr_addr),
    .pq_hdr_length        (pq_hdr_length),
    .pq_hdr_first_be      (pq_hdr_first_be),
    .pq_hdr_last_be       (pq_hdr_last_be),
    .pq_hdr_requester_id  (pq_hdr_requester_id),
    .pq_hdr_tc            (pq_hdr_tc),
    .pq_hdr_ro            (pq_hdr_ro),
    .pq_hdr_ido           (pq_hdr_ido),
    .pq_hdr_start_dw      (pq_hdr_start_dw),
    .pq_hdr_release_beats (pq_hdr_release_beats),
    .pq_hdr_packet_end    (pq_hdr_packet_end),
    .ph_valid             (ph_valid),
    .ph_length            (ph_length),
    .ph_enqueue           (ph_enqueue),
    .ph_addr              (ph_addr),
    .ph_first_be          (ph_first_be),
    .ph_last_be           (ph_last_be),
    .ph_requester_id      (ph_requester_id),
    .ph_tc                (ph_tc),
    .ph_ro                (ph_ro),
    .ph_ido               (ph_ido),
    .ph_start_dw          (ph_start_dw),
    .ph_first_beat        (ph_first_beat),
    .ph_release_beats     (ph_release_beats),
    .ph_pop               (ph_pop),
    .pq_read_index_a      (pq_read_index_a),
    .pq_read_data_a       (pq_read_data_a),
    .pq_read_index_b      (pq_read_index_b),
    .pq_read_data_b       (pq_read_data_b),
    .pq_release_beats     (pq_release_beats)
  );

  np_queue #(
    .ISSUE_ENTRIES (ISSUE_ENTRIES)
  ) u_np_queue (
    .clk           (clk),
    .rst_n         (np_queue_rst_n),
    .scan_en       (scan_en),
    .np_push_valid (np_push_valid),
    .np_push_ready (np_push_ready),
    .np_push_entry (np_push_entry),
    .np_valid      (np_valid),
    .np_entry      (np_entry),
    .np_new        (np_new),
    .np_pending    (np_pending),
    .np_release    (np_release)
  );

  cpl_slots #(
    .ISSUE_ENTRIES (ISSUE_ENTRIES)
  ) u_cpl_slots (
    .clk                      (clk),
    .rst_n                    (cpl_slots_rst_n),
    .port_rst_n               (cpl_port_rst_n),
    .scan_en                  (scan_en),
    .cpl_hdr_valid            (cpl_hdr_valid),
    .cpl_hdr_ready            (cpl_hdr_ready),
    .cpl_hdr                  (cpl_hdr),
    .cpl_grant_valid          (cpl_grant_valid),
    .cpl_grant_handle         (cpl_grant_handle),
    .cpl_data_valid           (cpl_data_valid),
    .cpl_data                 (cpl_data),
    .posted_count             (posted_count),
    .requester_ids            (requester_ids),
    .window_posted_delta      (window_posted_delta),
    .floor_posted_delta       (floor_posted_delta),
    .writes_pending           (writes_pending),
    .write_settled            (write_settled),
    .configs_pending          (configs_pending),
    .slot_valid               (),
    .slot_ready               (slot_ready),
    .slot_new                 (slot_new),
    .slot_header              (slot_header),
    .slot_posted_count        (slot_posted_count),
    .slot_posted_delta        (slot_posted_delta),
    .slot_buffer_beat         (slot_buffer_beat),
    .slot_release             (slot_release),
    .cpl_buffer_read_index    (cpl_buffer_read_index),
    .cpl_buffer_read_data     (cpl_buffer_read_data),
    .cpl_buffer_release       (cpl_buffer_release),
    .cpl_buffer_release_beats (cpl_buffer_release_beats)
  );

  // ----------------------------------------------------------------
  // Issue
  // ----------------------------------------------------------------

  logic [2:0]   posted_header_room;
  logic [6:0]   posted_data_room;
  logic [2:0]   np_header_room;
  logic [2:0]   cpl_header_room;
  logic [6:0]   cpl_data_room;
  logic         tag_available;
  logic [13:0]  tag_next;
  logic         tag_take;
  logic [15:0]  tag_take_id;
  logic [11:0]  tag_take_bytes;
  logic [13:0]  tag_take_tag;
  logic         packer_ready;
  logic         grant_valid;
  logic [1:0]   grant_kind;
  logic [127:0] grant_header;
  logic [2:0]   grant_header_dw;
  logic [6:0]   grant_payload_dw;
  logic [2:0]   grant_buffer_beat;
  logic [4:0]   grant_data_credits;

  issue_arbiter #(
    .ISSUE_ENTRIES (ISSUE_ENTRIES)
  ) u_issue_arbiter (
    .clk                (clk),
    .rst_n              (issue_arbiter_rst_n),
    .ph_valid           (ph_valid),
    .ph_length          (ph_length),
    .posted_count       (posted_count),
    .np_valid           (np_valid),
    .np_entry           (np_entry),
    .np_new             (np_new),
    .np_pending         (np_pending),
    .np_release         (np_release),
    .slot_ready         (slot_ready),
    .slot_new           (slot_new),
    .slot_header        (slot_header),
    .slot_posted_count  (slot_posted_count),
    .slot_posted_delta  (slot_posted_delta),
    .slot_buffer_beat   (slot_buffer_beat),
    .slot_release       (slot_release),
    .posted_header_room (posted_header_room),
    .posted_data_room   (posted_data_room),
    .np_header_room     (np_header_room),
    .cpl_header_room    (cpl_header_room),
    .cpl_data_room      (cpl_data_room),
    .tag_available      (tag_available),
    .tag_next           (tag_next),
    .tag_take           (tag_take),
    .tag_take_id        (tag_take_id),
    .tag_take_bytes     (tag_take_bytes),
    .tag_take_tag       (tag_take_tag),
    .packer_ready       (packer_ready),
    .grant_valid        (grant_valid),
    .grant_kind         (grant_kind),
    .grant_header       (grant_header),
    .grant_header_dw    (grant_header_dw),
    .grant_payload_dw   (grant_payload_dw),
    .grant_buffer_beat  (grant_buffer_beat),
    .grant_data_credits (grant_data_credits)
  );

  credit_tracker u_credit_tracker (
    .clk                (clk),
    .rst_n              (credit_tracker_rst_n),
    .dllp_valid         (dllp_valid),
    .dllp_bytes         (dllp_bytes),
    .grant_valid        (grant_valid),
    .grant_kind         (grant_kind),
    .grant_data_credits (grant_data_credits),
    .posted_header_room (posted_header_room),
    .posted_data_room   (posted_data_room),
    .np_header_room     (np_header_room),
    .cpl_header_room    (cpl_header_room),
    .cpl_data_room      (cpl_data_room)
  );

  // ----------------------------------------------------------------
  // Packer and TX lanes
  // ----------------------------------------------------------------

  logic [255:0] lane0_data;
  logic [255:0] lane1_data;
  logic [7:0]   lane_ctrl;

  tlp_packer u_tlp_packer (
    .clk                      (clk),
    .rst_n                    (tlp_packer_rst_n),
    .grant_valid              (grant_valid),
    .grant_kind               (grant_kind),
    .grant_header             (grant_header),
    .grant_header_dw          (grant_header_dw),
    .grant_payload_dw         (grant_payload_dw),
    .grant_buffer_beat        (grant_buffer_beat),
    .packer_ready             (packer_ready),
    .ph_length                (ph_length),
    .ph_addr                  (ph_addr),
    .ph_first_be              (ph_first_be),
    .ph_last_be               (ph_last_be),
    .ph_requester_id          (ph_requester_id),
    .ph_tc                    (ph_tc),
    .ph_ro                    (ph_ro),
    .ph_ido                   (ph_ido),
    .ph_start_dw              (ph_start_dw),
    .ph_first_beat            (ph_first_beat),
    .ph_release_beats         (ph_release_beats),
    .ph_pop                   (ph_pop),
    .pq_read_index_a          (pq_read_index_a),
    .pq_read_data_a           (pq_read_data_a),
    .pq_read_index_b          (pq_read_index_b),
    .pq_read_data_b           (pq_read_data_b),
    .pq_release_beats         (pq_release_beats),
    .cpl_buffer_read_index    (cpl_buffer_read_index),
    .cpl_buffer_read_data     (cpl_buffer_read_data),
    .cpl_buffer_release       (cpl_buffer_release),
    .cpl_buffer_release_beats (cpl_buffer_release_beats),
    .lane0_data               (lane0_data),
    .lane1_data               (lane1_data),
    .lane_ctrl                (lane_ctrl)
  );

  tx_lane u_tx_lane0 (
    .clk       (clk),
    .rst_n     (tx_lane0_rst_n),
    .beat_data (lane0_data),
    .beat_ctrl (lane_ctrl),
    .tx_data   (tx0_data),
    .tx_ctrl   (tx0_ctrl),
    .tx_clk    (tx_ck0)
  );

  tx_lane u_tx_lane1 (
    .clk       (clk),
    .rst_n     (tx_lane1_rst_n),
    .beat_data (lane1_data),
    .beat_ctrl (lane_ctrl),
    .tx_data   (tx1_data),
    .tx_ctrl   (tx1_ctrl),
    .tx_clk    (tx_ck1)
  );

  // ----------------------------------------------------------------
  // RX lanes and flit receiver
  // ----------------------------------------------------------------

  logic         lane0_valid;
  logic [255:0] lane0_beat;
  logic [7:0]   lane0_ctrl;
  logic [47:0]  lane0_size;
  logic         lane0_ready;
  logic         lane0_flush;
  logic         lane0_in_reset;
  logic         lane1_valid;
  logic [255:0] lane1_beat;
  logic [7:0]   lane1_ctrl;
  logic [47:0]  lane1_size;
  logic         lane1_ready;
  logic         lane1_flush;
  logic         lane1_in_reset;
  logic         dllp_valid;
  logic [31:0]  dllp_bytes;
  logic         rx_resume;
  logic [511:0] rx_beat_data;
  logic         rx_cont_valid;
  logic         rx_cont_first;
  logic [4:0]   rx_cont_count;
  logic         rx_cont_end;
  logic [3:0]   rx_cont_rotate;
  logic         rx_abort;
  logic         rx_new_valid;
  logic [3:0]   rx_new_rotate;
  logic [511:0] rx_new_data;
  logic         rx_hdr_valid;
  logic [13:0]  rx_hdr_tag;
  logic [9:0]   rx_hdr_length;
  logic [11:0]  rx_hdr_byte_count;
  logic [2:0]   rx_hdr_status;
  logic [5:0]   rx_error_valid;
  logic [83:0]  rx_error_tag;

  rx_lane u_rx_lane0 (
    .rx_clk        (rx_clk0),
    .rx_rst_n      (rx_rst0_n),
    .rx_data       (rx0_data),
    .rx_ctrl       (rx0_ctrl),
    .clk           (clk),
    .rst_n         (rx_lane0_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .beat_valid    (lane0_valid),
    .beat_data     (lane0_beat),
    .beat_ctrl     (lane0_ctrl),
    .beat_size     (lane0_size),
    .beat_ready    (lane0_ready),
    .beat_flush    (lane0_flush),
    .lane_in_reset (lane0_in_reset)
  );

  rx_lane u_rx_lane1 (
    .rx_clk        (rx_clk1),
    .rx_rst_n      (rx_rst1_n),
    .rx_data       (rx1_data),
    .rx_ctrl       (rx1_ctrl),
    .clk           (clk),
    .rst_n         (rx_lane1_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .beat_valid    (lane1_valid),
    .beat_data     (lane1_beat),
    .beat_ctrl     (lane1_ctrl),
    .beat_size     (lane1_size),
    .beat_ready    (lane1_ready),
    .beat_flush    (lane1_flush),
    .lane_in_reset (lane1_in_reset)
  );

  flit_receiver u_flit_receiver (
    .clk               (clk),
    .rst_n             (flit_receiver_rst_n),
    .lane0_valid       (lane0_valid),
    .lane0_data        (lane0_beat),
    .lane0_ctrl        (lane0_ctrl),
    .lane0_size        (lane0_size),
    .lane0_in_reset    (lane0_in_reset),
    .lane0_ready       (lane0_ready),
    .lane0_flush       (lane0_flush),
    .lane1_valid       (lane1_valid),
    .lane1_data        (lane1_beat),
    .lane1_ctrl        (lane1_ctrl),
    .lane1_size        (lane1_size),
    .lane1_in_reset    (lane1_in_reset),
    .lane1_ready       (lane1_ready),
    .lane1_flush       (lane1_flush),
    .dllp_valid        (dllp_valid),
    .dllp_bytes        (dllp_bytes),
    .rx_resume         (rx_resume),
    .rx_beat_data      (rx_beat_data),
    .rx_cont_valid     (rx_cont_valid),
    .rx_cont_first     (rx_cont_first),
    .rx_cont_count     (rx_cont_count),
    .rx_cont_end       (rx_cont_end),
    .rx_cont_rotate    (rx_cont_rotate),
    .rx_abort          (rx_abort),
    .rx_new_valid      (rx_new_valid),
    .rx_new_rotate     (rx_new_rotate),
    .rx_new_data       (rx_new_data),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr_tag        (rx_hdr_tag),
    .rx_hdr_length     (rx_hdr_length),
    .rx_hdr_byte_count (rx_hdr_byte_count),
    .rx_hdr_status     (rx_hdr_status),
    .rx_error_valid    (rx_error_valid),
    .rx_error_tag      (rx_error_tag)
  );

  // ----------------------------------------------------------------
  // Tags and completions
  // ----------------------------------------------------------------

  logic         lookup_valid;
  logic [13:0]  lookup_tag;
  logic         lookup_release;
  logic         lookup_hit;
  logic [15:0]  lookup_id;
  logic [11:0]  lookup_bytes;
  logic         lookup_suspect;
  logic         timeout_valid;
  logic [15:0]  timeout_id;
  logic         timeout_ready;

  tag_allocator u_tag_allocator (
    .clk                (clk),
    .rst_n              (tag_allocator_rst_n),
    .tag_available      (tag_available),
    .tag_next           (tag_next),
    .tag_take           (tag_take),
    .tag_take_id        (tag_take_id),
    .tag_take_bytes     (tag_take_bytes),
    .tag_take_tag       (tag_take_tag),
    .cfg_timeout_period (cfg_timeout_period),
    .rx_resume          (rx_resume),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_release     (lookup_release),
    .lookup_hit         (lookup_hit),
    .lookup_id          (lookup_id),
    .lookup_bytes       (lookup_bytes),
    .lookup_suspect     (lookup_suspect),
    .timeout_valid      (timeout_valid),
    .timeout_id         (timeout_id),
    .timeout_ready      (timeout_ready)
  );

  cpl_receiver u_cpl_receiver (
    .clk               (clk),
    .rst_n             (cpl_receiver_rst_n),
    .rx_beat_data      (rx_beat_data),
    .rx_cont_valid     (rx_cont_valid),
    .rx_cont_first     (rx_cont_first),
    .rx_cont_count     (rx_cont_count),
    .rx_cont_end       (rx_cont_end),
    .rx_cont_rotate    (rx_cont_rotate),
    .rx_abort          (rx_abort),
    .rx_new_valid      (rx_new_valid),
    .rx_new_rotate     (rx_new_rotate),
    .rx_new_data       (rx_new_data),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr_tag        (rx_hdr_tag),
    .rx_hdr_length     (rx_hdr_length),
    .rx_hdr_byte_count (rx_hdr_byte_count),
    .rx_hdr_status     (rx_hdr_status),
    .rx_error_valid    (rx_error_valid),
    .rx_error_tag      (rx_error_tag),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_release    (lookup_release),
    .lookup_hit        (lookup_hit),
    .lookup_id         (lookup_id),
    .lookup_bytes      (lookup_bytes),
    .lookup_suspect    (lookup_suspect),
    .timeout_valid     (timeout_valid),
    .timeout_id        (timeout_id),
    .timeout_ready     (timeout_ready),
    .intake_rsp_valid  (intake_rsp_valid),
    .intake_rsp_id     (intake_rsp_id),
    .intake_rsp_error  (intake_rsp_error),
    .intake_rsp_data   (intake_rsp_data),
    .intake_rsp_ready  (intake_rsp_ready),
    .stat_unknown_tag  (stat_unknown_tag),
    .stat_overflow     (stat_overflow),
    .stat_timeout      (stat_timeout),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data),
    .rsp_id            (rsp_id),
    .rsp_offset        (rsp_offset),
    .rsp_last          (rsp_last),
    .rsp_error         (rsp_error)
  );

endmodule
