// Input distributor: frames west blocks and writes haloed quadrants to the engines.
module nlf_in_dist
  import nlf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        west_valid,
  input  logic [WEST_BITS-1:0] west_data,

  input  logic        cur_pair,
  input  logic        cur_lcopy,
  input  logic        params_valid,
  input  logic        off_enable,

  output logic        start_valid,
  output block_tag_t  start_tag,
  output logic        ready_valid,
  output block_tag_t  ready_tag,
  output logic        ready_off,

  output logic        qw_valid  [4],
  output logic        qw_buffer [4],
  output logic [8:0]  qw_addr   [4],
  output logic [63:0] qw_data   [4],
  output logic [5:0]  qw_rows   [4]
);

  logic         port_valid;
  logic [WEST_BITS-1:0] port_data;
  logic         gated_clk;

  logic         block_active;
  logic [10:0]  tick;
  logic         top_on;
  logic [1:0]   top_line;
  logic [4:0]   top_step;
  logic         top_emit;
  logic         top_prev;
  logic [2:0]   top_word;
  logic         first_in_row;
  logic         last_in_row;
  logic         first_ctu_row;
  logic [2:0]   block_rows;
  logic [2:0]   prev_rows;
  logic [5:0]   column;
  logic         buffer;

  logic [639:0] recon_row;
  logic [639:0] source_row;
  logic [639:0] top_row;
  logic [39:0]  left_halo;
  logic [39:0]  top_left_halo;

  // WEST PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= west_data;
  end

  // CLOCK GATE
  // The port register stays on the free clock, so a sob beat opens the gate
  // for the rest of the distributor one cycle before it is needed.
  nlf_clock_gate u_gate (
    .clk         (clk),
    .enable      (port_valid | block_active),
    .reset       (~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // UNITS
  nlf_in_frame u_frame (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .port_valid    (port_valid),
    .port_data     (port_data),
    .cur_pair      (cur_pair),
    .cur_lcopy     (cur_lcopy),
    .params_valid  (params_valid),
    .off_enable    (off_enable),
    .block_active  (block_active),
    .tick          (tick),
    .top_on        (top_on),
    .top_line      (top_line),
    .top_step      (top_step),
    .top_emit      (top_emit),
    .top_prev      (top_prev),
    .top_word      (top_word),
    .first_in_row  (first_in_row),
    .last_in_row   (last_in_row),
    .first_ctu_row (first_ctu_row),
    .block_rows    (block_rows),
    .prev_rows     (prev_rows),
    .column        (column),
    .buffer        (buffer),
    .start_valid   (start_valid),
    .start_tag     (start_tag),
    .ready_valid   (ready_valid),
    .ready_tag     (ready_tag),
    .ready_off     (ready_off)
  );

  nlf_in_row_buffer u_row (
    .clk          (gated_clk),
    .port_valid   (port_valid),
    .port_samples (port_data[79:0]),
    .group        (tick[3:0]),
    .row_band     (tick[9:7]),
    .beats_done   (tick[10]),
    .block_rows   (block_rows),
    .recon_row    (recon_row),
    .source_row   (source_row)
  );

  nlf_in_line_store u_line (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .block_active  (block_active),
    .tick          (tick),
    .top_on        (top_on),
    .top_line      (top_line),
    .top_step      (top_step),
    .first_ctu_row (first_ctu_row),
    .column        (column),
    .recon_row     (recon_row),
    .top_row       (top_row)
  );

  nlf_in_halo_store u_halo (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .block_active  (block_active),
    .tick          (tick),
    .top_on        (top_on),
    .top_line      (top_line),
    .top_step      (top_step),
    .block_rows    (block_rows),
    .recon_edge    (recon_row[639:600]),
    .top_edge      (top_row[639:600]),
    .left_halo     (left_halo),
    .top_left_halo (top_left_halo)
  );

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    nlf_in_quadrant #(
      .QUADRANT (q)
    ) u_quadrant (
      .clk           (gated_clk),
      .rst_n         (rst_n),
      .block_active  (block_active),
      .tick          (tick),
      .top_emit      (top_emit),
      .top_prev      (top_prev),
      .top_word      (top_word),
      .top_line      (top_line),
      .first_in_row  (first_in_row),
      .last_in_row   (last_in_row),
      .block_rows    (block_rows),
      .prev_rows     (prev_rows),
      .buffer        (buffer),
      .recon_row     (recon_row),
      .source_row    (source_row),
      .top_row       (top_row),
      .left_halo     (left_halo),
      .top_left_halo (top_left_halo),
      .qw_valid      (qw_valid[q]),
      .qw_buffer     (qw_buffer[q]),
      .qw_addr       (qw_addr[q]),
      .qw_data       (qw_data[q]),
      .qw_rows       (qw_rows[q])
    );
  end

endmodule
