// Link receive: PCS input register, ordered-set decode and primitive sequence detection.
module fcsa_port_link_rx
  import fcsa_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link,

  input  logic        pcs_rx_valid,
  input  logic [31:0] pcs_rx_data,
  input  logic [3:0]  pcs_rx_ctrl,

  output logic        dec_valid,
  output logic [31:0] dec_data,
  output logic        dec_data_word,    // data character word
  output logic        dec_idle,
  output logic        dec_rrdy,
  output logic        dec_sof,
  output logic        dec_sof_init,
  output logic        dec_sof_class2,
  output logic        dec_eof,
  output logic        dec_eof_a,
  output logic        dec_fault,        // code violation or an ordered set not allowed in a frame

  output logic        seq_nos,
  output logic        seq_ols,
  output logic        seq_lr,
  output logic        seq_lrr,
  output logic [2:0]  rrdy_count        // wraps, read by CLK_FAB
);

  // INPUT REGISTER
  logic        in_valid;
  logic [31:0] in_data;
  logic [3:0]  in_ctrl;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= pcs_rx_valid;
    end
    in_data <= pcs_rx_data;
    in_ctrl <= pcs_rx_ctrl;
  end

  // DECODE
  logic is_os;
  logic is_data;
  logic second_95;
  logic second_b5;
  logic os_idle;
  logic os_rrdy;
  logic os_sofi2;
  logic os_sofn2;
  logic os_sofi3;
  logic os_sofn3;
  logic os_eofn;
  logic os_eoft;
  logic os_eofa;
  logic os_nos;
  logic os_ols;
  logic os_lr;
  logic os_lrr;
  logic os_sof;
  logic os_eof;

  assign is_os = (in_ctrl == CTRL_OS) && (in_data[31:24] == 8'hBC);
  assign is_data = (in_ctrl == 4'b0000);
  // The 95h and B5h forms are the two running disparities of the second byte.
  assign second_95 = (in_data[23:16] == 8'h95) || (in_data[23:16] == 8'hB5);
  assign second_b5 = (in_data[23:16] == 8'hB5);
  assign os_idle = is_os && second_95 && (in_data[15:0] == OS_IDLE[15:0]);
  assign os_rrdy = is_os && second_95 && (in_data[15:0] == OS_RRDY[15:0]);
  assign os_eofn = is_os && second_95 && (in_data[15:0] == OS_EOFN[15:0]);
  assign os_eoft = is_os && second_95 && (in_data[15:0] == OS_EOFT[15:0]);
  assign os_eofa = is_os && second_95 && (in_data[15:0] == OS_EOFA[15:0]);
  assign os_sofi2 = is_os && second_b5 && (in_data[15:0] == OS_SOFI2[15:0]);
  assign os_sofn2 = is_os && second_b5 && (in_data[15:0] == OS_SOFN2[15:0]);
  assign os_sofi3 = is_os && second_b5 && (in_data[15:0] == OS_SOFI3[15:0]);
  assign os_sofn3 = is_os && second_b5 && (in_data[15:0] == OS_SOFN3[15:0]);
  assign os_nos = (in_ctrl == CTRL_OS) && (in_data == OS_NOS);
  assign os_ols = (in_ctrl == CTRL_OS) && (in_data == OS_OLS);
  assign os_lr = (in_ctrl == CTRL_OS) && (in_data == OS_LR);
  assign os_lrr = (in_ctrl == CTRL_OS) && (in_data == OS_LRR);
  assign os_sof = os_sofi2 || os_sofn2 || os_sofi3 || os_sofn3;
  assign os_eof = os_eofn || os_eoft || os_eofa;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= in_valid;
    end
    dec_data <= in_data;
    dec_data_word <= is_data;
    dec_idle <= os_idle;
    dec_rrdy <= os_rrdy;
    dec_sof <= os_sof;
    dec_sof_init <= os_sofi2 || os_sofi3;
    dec_sof_class2 <= os_sofi2 || os_sofn2;
    dec_eof <= os_eof;
    dec_eof_a <= os_eofa;
    dec_fault <= !is_data && !os_idle && !os_rrdy && !os_sof && !os_eof;
  end

  // PRIMITIVE SEQUENCES
  // Three identical words in a row; cycles without a word do not break the run.
  logic [1:0] dec_prim;
  logic       dec_is_prim;
  logic       dec_nos;
  logic       dec_ols;
  logic       dec_lr;
  logic       dec_lrr;
  logic [1:0] run_prim;
  logic [1:0] run_length;

  always_ff @(posedge clk_link) begin
    dec_nos <= os_nos;
    dec_ols <= os_ols;
    dec_lr <= os_lr;
    dec_lrr <= os_lrr;
  end

  assign dec_is_prim = dec_nos || dec_ols || dec_lr || dec_lrr;
  assign dec_prim = dec_nos ? 2'd0 : dec_ols ? 2'd1 : dec_lr ? 2'd2 : 2'd3;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      run_prim <= 2'd0;
      run_length <= 2'd0;
    end else if (dec_valid) begin
      if (!dec_is_prim) begin
        run_length <= 2'd0;
      end else if (run_length != 2'd0 && run_prim == dec_prim) begin
        if (run_length != 2'd3) begin
          run_length <= run_length + 2'd1;
        end
      end else begin
        run_prim <= dec_prim;
        run_length <= 2'd1;
      end
    end
  end

  assign seq_nos = (run_length == 2'd3) && (run_prim == 2'd0);
  assign seq_ols = (run_length == 2'd3) && (run_prim == 2'd1);
  assign seq_lr = (run_length == 2'd3) && (run_prim == 2'd2);
  assign seq_lrr = (run_length == 2'd3) && (run_prim == 2'd3);

  // R_RDY COUNT
  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      rrdy_count <= 3'd0;
    end else if (dec_valid && dec_rrdy) begin
      rrdy_count <= rrdy_count + 3'd1;
    end
  end

endmodule
