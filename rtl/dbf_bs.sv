module dbf_bs (
  input  logic        clk,

  input  logic        p_intra,
  input  logic        p_cbf_y,
  input  logic        p_cbf_cb,
  input  logic        p_cbf_cr,
  input  logic [5:0]  p_qp,
  input  logic [1:0]  p_pred,
  input  logic [3:0]  p_ref0,
  input  logic [3:0]  p_ref1,
  input  logic [63:0] p_mv,

  input  logic        q_intra,
  input  logic        q_cbf_y,
  input  logic        q_cbf_cb,
  input  logic        q_cbf_cr,
  input  logic [5:0]  q_qp,
  input  logic [1:0]  q_pred,
  input  logic [3:0]  q_ref0,
  input  logic [3:0]  q_ref1,
  input  logic [63:0] q_mv,

  input  logic        luma_edge,
  input  logic        transform_edge,
  input  logic        prediction_edge,
  input  logic        chroma_edge,
  input  logic        chroma_wide,

  output logic [1:0]  bs,
  output logic [5:0]  qp,
  output logic        cb,
  output logic        cr
);

  logic [3:0] close;
  logic       same_ref00;
  logic       same_ref11;
  logic       same_ref01;
  logic       same_ref10;
  logic       p_one_picture;

  logic [3:0] close_q;
  logic       same_ref00_q;
  logic       same_ref11_q;
  logic       same_ref01_q;
  logic       same_ref10_q;
  logic       p_one_picture_q;
  logic [1:0] p_pred_q;
  logic [1:0] q_pred_q;
  logic       intra_q;
  logic       coded_y_q;
  logic       coded_cb_q;
  logic       coded_cr_q;
  logic [6:0] qp_sum_q;
  logic       luma_edge_q;
  logic       prediction_edge_q;
  logic       chroma_edge_q;
  logic       chroma_wide_q;

  logic       p_single;
  logic       q_single;
  logic       p_list;
  logic       q_list;
  logic       single_same_ref;
  logic       single_close;
  logic       same_set;
  logic       motion_differs;

  // vector pairs: list 0 with list 0, list 1 with list 1, then crossed
  dbf_mv_close u_close00 (
    .a_mv (p_mv[31:0]),
    .b_mv (q_mv[31:0]),
    .close(close[0])
  );

  dbf_mv_close u_close11 (
    .a_mv (p_mv[63:32]),
    .b_mv (q_mv[63:32]),
    .close(close[1])
  );

  dbf_mv_close u_close01 (
    .a_mv (p_mv[31:0]),
    .b_mv (q_mv[63:32]),
    .close(close[2])
  );

  dbf_mv_close u_close10 (
    .a_mv (p_mv[63:32]),
    .b_mv (q_mv[31:0]),
    .close(close[3])
  );

  assign same_ref00 = p_ref0 == q_ref0;
  assign same_ref11 = p_ref1 == q_ref1;
  assign same_ref01 = p_ref0 == q_ref1;
  assign same_ref10 = p_ref1 == q_ref0;
  assign p_one_picture = p_ref0 == p_ref1;

  // compare stage
  always_ff @(posedge clk) begin
    close_q <= close;
    same_ref00_q <= same_ref00;
    same_ref11_q <= same_ref11;
    same_ref01_q <= same_ref01;
    same_ref10_q <= same_ref10;
    p_one_picture_q <= p_one_picture;
    p_pred_q <= p_pred;
    q_pred_q <= q_pred;
    intra_q <= p_intra || q_intra;
    coded_y_q <= transform_edge && (p_cbf_y || q_cbf_y);
    coded_cb_q <= transform_edge && (p_cbf_cb || q_cbf_cb);
    coded_cr_q <= transform_edge && (p_cbf_cr || q_cbf_cr);
    qp_sum_q <= {1'b0, p_qp} + {1'b0, q_qp} + 7'd1;
    luma_edge_q <= luma_edge;
    prediction_edge_q <= prediction_edge;
    chroma_edge_q <= chroma_edge;
    chroma_wide_q <= chroma_wide;
  end

  // one vector each
  assign p_single = p_pred_q[0] ^ p_pred_q[1];
  assign q_single = q_pred_q[0] ^ q_pred_q[1];
  assign p_list = !p_pred_q[0];
  assign q_list = !q_pred_q[0];

  always_comb begin
    case ({p_list, q_list})
      2'b00: single_same_ref = same_ref00_q;
      2'b11: single_same_ref = same_ref11_q;
      2'b01: single_same_ref = same_ref01_q;
      default: single_same_ref = same_ref10_q;
    endcase
    case ({p_list, q_list})
      2'b00: single_close = close_q[0];
      2'b11: single_close = close_q[1];
      2'b01: single_close = close_q[2];
      default: single_close = close_q[3];
    endcase
  end

  // two vectors each
  assign same_set = (same_ref00_q && same_ref11_q) || (same_ref01_q && same_ref10_q);

  always_comb begin
    if (p_pred_q != q_pred_q && !(p_single && q_single)) begin
      motion_differs = 1'b1;
    end else if (p_single) begin
      motion_differs = !single_same_ref || !single_close;
    end else if (p_pred_q == 2'b11) begin
      if (!same_set) begin
        motion_differs = 1'b1;
      end else if (!p_one_picture_q) begin
        motion_differs = same_ref00_q ? !(close_q[0] && close_q[1]) : !(close_q[2] && close_q[3]);
      end else begin
        motion_differs = !(close_q[0] && close_q[1]) && !(close_q[2] && close_q[3]);
      end
    end else begin
      motion_differs = 1'b0;
    end
  end

  // strength and chroma flags
  always_comb begin
    if (!luma_edge_q) begin
      bs = 2'd0;
    end else if (intra_q) begin
      bs = 2'd2;
    end else if (coded_y_q || (prediction_edge_q && motion_differs)) begin
      bs = 2'd1;
    end else begin
      bs = 2'd0;
    end
  end

  assign qp = qp_sum_q[6:1];
  // bSc 1 only between chroma transform blocks of 8 or more
  assign cb = chroma_edge_q && (intra_q || (coded_cb_q && chroma_wide_q));
  assign cr = chroma_edge_q && (intra_q || (coded_cr_q && chroma_wide_q));

endmodule
