// Filtered output port: four samples of the chosen candidate a request.
module nlf_filtered_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,        // port registers
  input  logic         req_in_buffer,
  input  logic         req_res_buffer,
  input  logic [7:0]   req_beat,
  input  logic [7:0]   candidates,       // per residual buffer, 4 bits each
  input  logic [127:0] scales,           // per residual buffer, scale[h][j] in 8 (4 h + j)
  output logic         ibuf_buffer,
  output logic [8:0]   ibuf_addr,
  input  logic [63:0]  ibuf_rdata,
  output logic         res_rd_buffer,
  output logic [7:0]   res_rd_addr,
  input  logic [63:0]  res_rdata,
  output logic         fo_valid,
  output logic [39:0]  fo_data,

  // READS OF THE NEXT CYCLE
  output logic         read_valid_next,  // both memories
  output logic [1:0]   ibuf_macro_next,  // {ibuf_buffer, ibuf_addr[8]}
  output logic         res_rd_buffer_next
);

  // Each request reads one new recon word and keeps the one before, which holds on
  // to the four-sample groups that straddle two six-sample words. This relies on
  // the eight requests of a row arriving in order.
  function automatic logic [2:0] group_word(input logic [2:0] group);
    case (group)
      3'd0:    group_word = 3'd1;
      3'd1:    group_word = 3'd2;
      3'd2:    group_word = 3'd2;
      3'd3:    group_word = 3'd3;
      3'd4:    group_word = 3'd4;
      3'd5:    group_word = 3'd4;
      3'd6:    group_word = 3'd5;
      default: group_word = 3'd6;
    endcase
  endfunction

  // READ
  logic       ibuf_valid;
  logic [5:0] halo_row;
  logic [8:0] ibuf_addr_next;
  logic [2:0] a_group;
  logic       a_res_buffer;

  assign halo_row = {1'b0, req_beat[7:3]} + 6'd4;
  assign ibuf_addr_next = {halo_row, group_word(req_beat[2:0])};

  assign read_valid_next = rst_n && req_valid;
  assign ibuf_macro_next = {req_in_buffer, ibuf_addr_next[8]};
  assign res_rd_buffer_next = req_res_buffer;

  always_ff @(posedge clk) begin
    ibuf_valid <= read_valid_next;
  end

  always_ff @(posedge clk) begin
    ibuf_buffer <= req_in_buffer;
    ibuf_addr <= ibuf_addr_next;
    res_rd_buffer <= req_res_buffer;
    res_rd_addr <= req_beat;
    a_group <= req_beat[2:0];
    a_res_buffer <= req_res_buffer;
  end

  // MEMORY OUTPUT
  logic       b_valid;
  logic [2:0] b_group;
  logic       b_res_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      b_valid <= 1'b0;
    else
      b_valid <= ibuf_valid;
  end

  always_ff @(posedge clk) begin
    b_group <= a_group;
    b_res_buffer <= a_res_buffer;
  end

  // SELECT
  logic        unused_padding;
  logic [19:0] last_word;        // samples 4 and 5 of the previous word
  logic [9:0]  recon [4];
  logic [3:0]  candidate;
  logic [2:0]  scale_index;
  logic        head;

  assign unused_padding = ^ibuf_rdata[63:60];

  always_ff @(posedge clk) begin
    if (b_valid)
      last_word <= ibuf_rdata[59:40];
  end

  always_comb begin
    case (b_group)
      3'd1, 3'd4, 3'd7: begin
        recon[0] = last_word[9:0];
        recon[1] = last_word[19:10];
        recon[2] = ibuf_rdata[0 +: 10];
        recon[3] = ibuf_rdata[10 +: 10];
      end
      3'd2, 3'd5: begin
        recon[0] = ibuf_rdata[20 +: 10];
        recon[1] = ibuf_rdata[30 +: 10];
        recon[2] = ibuf_rdata[40 +: 10];
        recon[3] = ibuf_rdata[50 +: 10];
      end
      default: begin
        recon[0] = ibuf_rdata[0 +: 10];
        recon[1] = ibuf_rdata[10 +: 10];
        recon[2] = ibuf_rdata[20 +: 10];
        recon[3] = ibuf_rdata[30 +: 10];
      end
    endcase
  end

  assign candidate = candidates[4*b_res_buffer +: 4];
  assign scale_index = 3'(candidate - 1'b1);
  assign head = candidate >= 4'd5;

  logic       c_valid;
  logic       c_filter_off;
  logic [9:0] c_recon [4];
  logic [7:0] c_res [4];
  logic [7:0] c_scale;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= b_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      c_recon[i] <= recon[i];
      c_res[i] <= res_rdata[16*i + 8*int'(head) +: 8];
    end
    c_filter_off <= candidate == '0;
    c_scale <= scales[64*b_res_buffer + 8*scale_index +: 8];
  end

  // SCALED RESIDUAL
  logic        d_valid;
  logic        d_filter_off;
  logic [9:0]  d_recon [4];
  logic [15:0] d_product [4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    d_filter_off <= c_filter_off;
    for (int i = 0; i < 4; i++) begin
      d_recon[i] <= c_recon[i];
      d_product[i] <= 16'($signed(c_res[i]) * $signed(c_scale));
    end
  end

  // CLIP
  // Filter-off passes the recon sample by, so that residuals of a block that ran
  // without valid weights cannot reach the output.
  logic [12:0] unclipped [4];

  always_comb begin
    for (int i = 0; i < 4; i++)
      unclipped[i] = 13'($signed({1'b0, d_recon[i]}) + $signed(d_product[i][15:4]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fo_valid <= 1'b0;
    else
      fo_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (d_filter_off)
        fo_data[10*i +: 10] <= d_recon[i];
      else if (unclipped[i][12])
        fo_data[10*i +: 10] <= 10'd0;
      else if (unclipped[i][11:10] != '0)
        fo_data[10*i +: 10] <= 10'd1023;
      else
        fo_data[10*i +: 10] <= unclipped[i][9:0];
    end
  end

endmodule
