// Bank arbiter. Every cycle, whether the pipeline advances or not, it issues
// the unissued demand reads of the slot in B, then the fill writes on banks
// that no demand read uses, then early reads of the slot in Q on banks still
// free. The eyes' reads of one parity can meet only in one bank; the same word
// is read once for both, different words conflict and the eye with priority
// goes first. The conflict flag stalls the cycle in which a slot enters B with
// such a pair left, so the loser issues in its second B cycle.
module wrp_bank_arbiter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 frame_begin,
  // slot in B: unissued reads per eye and parity
  input  logic [1:0][3:0]      b_pending,
  input  logic [1:0][3:0]      b_b2,
  input  logic [1:0][3:0][7:0] b_address,
  input  logic [3:0]           b_same_bank,
  input  logic [3:0]           b_same_word,
  // slot in Q
  input  logic                 q_ready,
  input  logic [1:0][3:0]      q_pending,
  input  logic [1:0][3:0]      q_b2,
  input  logic [1:0][3:0][7:0] q_address,
  input  logic [3:0]           q_same_bank,
  input  logic [3:0]           q_same_word,
  // room for one more word per eye and parity
  input  logic [1:0][3:0]      credit,
  // fill writes
  input  logic [7:0]           write_request,
  input  logic [7:0][7:0]      write_address,
  output logic [7:0]           write_grant,
  // bank commands, bank = {b2, parity}
  output logic [7:0]           bank_read,
  output logic [7:0]           bank_write,
  output logic [7:0][7:0]      bank_address,
  output logic [7:0][1:0]      bank_eyes,
  // issued reads
  output logic [1:0][3:0]      demand_issued,
  output logic [1:0][3:0]      early_issued,
  output logic                 conflict_flag
);

  logic priority_right;

  // Demand reads of the slot in B
  logic [3:0] demand_conflict;

  for (genvar p = 0; p < 4; p++) begin : g_demand
    assign demand_conflict[p] = b_pending[0][p] && b_pending[1][p] && b_same_bank[p] && !b_same_word[p];
    assign demand_issued[0][p] = b_pending[0][p] && !(demand_conflict[p] && priority_right);
    assign demand_issued[1][p] = b_pending[1][p] && !(demand_conflict[p] && !priority_right);
  end

  logic [7:0][1:0] demand_eyes;
  logic [7:0]      demand_use;

  for (genvar b = 0; b < 8; b++) begin : g_demand_bank
    for (genvar e = 0; e < 2; e++) begin : g_eye
      assign demand_eyes[b][e] = demand_issued[e][b % 4] && b_b2[e][b % 4] == 1'(b / 4);
    end
    assign demand_use[b] = |demand_eyes[b];
  end

  // Fill writes
  assign write_grant = write_request & ~demand_use;

  // Early reads of the slot in Q
  logic [7:0]      bank_free;
  logic [1:0][3:0] early_eligible;
  logic [3:0]      early_clash;

  assign bank_free = ~demand_use & ~write_request;

  for (genvar p = 0; p < 4; p++) begin : g_early
    for (genvar e = 0; e < 2; e++) begin : g_eye
      assign early_eligible[e][p] = q_ready && q_pending[e][p] && !b_pending[e][p] && credit[e][p]
                                 && bank_free[{q_b2[e][p], 2'(p)}];
    end
    assign early_clash[p] = early_eligible[0][p] && early_eligible[1][p] && q_same_bank[p] && !q_same_word[p];
    assign early_issued[0][p] = early_eligible[0][p] && !(early_clash[p] && priority_right);
    assign early_issued[1][p] = early_eligible[1][p] && !(early_clash[p] && !priority_right);
  end

  logic [7:0][1:0] early_eyes;

  for (genvar b = 0; b < 8; b++) begin : g_early_bank
    for (genvar e = 0; e < 2; e++) begin : g_eye
      assign early_eyes[b][e] = early_issued[e][b % 4] && q_b2[e][b % 4] == 1'(b / 4);
    end
  end

  // Bank commands
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_read[b] = demand_use[b] || |early_eyes[b];
    assign bank_write[b] = write_grant[b];
    assign bank_eyes[b] = demand_use[b] ? demand_eyes[b] : early_eyes[b];

    always_comb begin
      if (demand_eyes[b][0]) begin
        bank_address[b] = b_address[0][b % 4];
      end else if (demand_eyes[b][1]) begin
        bank_address[b] = b_address[1][b % 4];
      end else if (write_request[b]) begin
        bank_address[b] = write_address[b];
      end else if (early_eyes[b][0]) begin
        bank_address[b] = q_address[0][b % 4];
      end else begin
        bank_address[b] = q_address[1][b % 4];
      end
    end
  end

  // Conflict flag for the slot in B next cycle. A slot that stays in B has
  // issued everything but a conflict's loser, so only a slot entering B can
  // raise it.
  logic [1:0][3:0] q_left;
  logic            q_conflict;

  assign q_left = q_pending & ~early_issued;
  assign q_conflict = |(q_left[0] & q_left[1] & q_same_bank & ~q_same_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_flag <= 1'b0;
      priority_right <= 1'b0;
    end else begin
      conflict_flag <= advance && q_conflict && !frame_begin;
      if (|demand_conflict) begin
        priority_right <= !priority_right;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (|demand_conflict) begin
        assert (conflict_flag || !advance)
          else $error("bank conflict in B without a stall");
      end
    end
  end

endmodule
