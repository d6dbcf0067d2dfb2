// Read crossbar and quad registers (stage X into E). The two bank data
// registers of a parity feed that parity's delivery queue of each eye they are
// tagged for. At an advancing edge the slot in X loads each quad register it
// fetches from the queue head, or straight from the bank data register when
// the queue is empty. Reads per eye and parity are issued in slot order, so
// the oldest word always belongs to the slot in X.
module wrp_read_crossbar (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   advance,
  input  logic                   frame_begin,
  input  logic [7:0][1:0]        data_eyes,
  input  logic [7:0][119:0]      data,
  input  logic [1:0][3:0]        issued,
  input  logic [1:0][3:0]        x_fetch,
  output logic [1:0][3:0]        credit,
  output logic                   crossbar_busy,
  output logic [1:0][3:0][119:0] quads
);

  logic [1:0][3:0] queue_busy;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    for (genvar p = 0; p < 4; p++) begin : g_parity
      logic         arriving;
      logic [119:0] arriving_data;
      logic         consume;
      logic         push;
      logic         pop;
      logic         empty;
      logic [2:0]   queued;
      logic [119:0] head;
      logic [2:0]   outstanding;

      // Word from bank {0, p} or {1, p}
      assign arriving = data_eyes[p][e] || data_eyes[4 + p][e];
      assign arriving_data = data_eyes[4 + p][e] ? data[4 + p] : data[p];

      assign consume = advance && x_fetch[e][p];
      assign push = arriving && !(consume && empty);
      assign pop = consume && !empty;

      wrp_delivery_queue u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (frame_begin),
        .push      (push),
        .push_data (arriving_data),
        .pop       (pop),
        .empty     (empty),
        .count     (queued),
        .head      (head)
      );

      always_ff @(posedge clk) begin
        if (consume) begin
          quads[e][p] <= empty ? arriving_data : head;
        end
      end

      // Words issued and not yet taken at X
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          outstanding <= 3'd0;
        end else if (frame_begin) begin
          outstanding <= 3'd0;
        end else begin
          outstanding <= outstanding + 3'(issued[e][p]) - 3'(consume);
        end
      end

      assign credit[e][p] = outstanding < 3'd4;
      assign queue_busy[e][p] = outstanding != 3'd0;

      always_ff @(posedge clk) begin
        if (rst_n && !frame_begin) begin
          assert (!(data_eyes[p][e] && data_eyes[4 + p][e]))
            else $error("two words for one eye and parity in one cycle");
          assert (!(consume && empty && !arriving))
            else $error("slot in X has no word for eye %0d parity %0d", e, p);
          assert (!(arriving && outstanding <= queued))
            else $error("read data for eye %0d parity %0d has no destination", e, p);
          assert (!(issued[e][p] && outstanding == 3'd4 && !consume))
            else $error("more than four words outstanding for eye %0d parity %0d", e, p);
        end
      end
    end
  end

  assign crossbar_busy = |queue_busy;

endmodule
