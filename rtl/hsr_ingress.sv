// Spine ingress: lane skid buffers, hash and merge, bank request registers and credits.
module hsr_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_ready,
  input  logic             accept,       // lanes may take records next cycle
  input  logic [7:0]       seed_fold,    // HASH_SEED bytes XORed together
  input  logic             merge,

  input  logic [3:0]       hit_valid,
  output logic [3:0]       hit_ready,
  output logic [3:0]       hit_full,     // lane skid buffer full
  input  logic [127:0]     hit_key,
  input  logic [31:0]      hit_hint,
  input  logic [47:0]      hit_tid,

  output logic [3:0]       req_valid,
  input  logic [3:0]       req_credit,
  output logic [3:0][31:0] req_key,
  output logic [3:0][7:0]  req_hint,
  output logic [3:0][5:0]  req_set,
  output logic [3:0][2:0]  req_count,
  output logic [3:0][47:0] req_tid,

  output logic             idle
);

  // S0 LANE SKID BUFFERS
  // The hash is linear, so each record keeps its key bytes and hint XORed together
  // from S0 on and S1 adds the fold of the seed in force. S1 then has one XOR level.
  logic [3:0]        head_valid;
  logic [3:0][31:0]  head_key;
  logic [3:0][7:0]   head_hint;
  logic [3:0][11:0]  head_tid;
  logic [3:0][7:0]   head_fold;
  logic [3:0][7:0]   hit_fold;
  logic [3:0]        pop;
  logic              allow;

  assign allow = accept & core_ready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      hit_fold[lane] = hit_key[32*lane+:8] ^ hit_key[32*lane+8+:8] ^ hit_key[32*lane+16+:8] ^ hit_key[32*lane+24+:8] ^ hit_hint[8*lane+:8];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    hsr_skid #(
      .WIDTH (60)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .allow     (allow),
      .in_valid  (hit_valid[lane]),
      .in_ready  (hit_ready[lane]),
      .in_data   ({hit_key[32*lane+:32], hit_hint[8*lane+:8], hit_tid[12*lane+:12], hit_fold[lane]}),
      .out_valid (head_valid[lane]),
      .out_data  ({head_key[lane], head_hint[lane], head_tid[lane], head_fold[lane]}),
      .out_pop   (pop[lane]),
      .full      (hit_full[lane])
    );
  end

  // S1 HASH
  logic [3:0][7:0] hash;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      hash[lane] = head_fold[lane] ^ seed_fold;
    end
  end

  // S1 KEY AND HINT MATCH
  logic [3:0][3:0] same;  // same[i][j]: heads i and j share key and hint

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        same[i][j] = (head_key[i] == head_key[j]) && (head_hint[i] == head_hint[j]);
      end
    end
  end

  // S1 PER-BANK CHOICE
  logic [3:0][1:0] pointer;     // lane with first priority, per bank
  logic [3:0][2:0] credit;
  logic [3:0][3:0] request;
  logic [3:0][3:0] rotated;
  logic [3:0][3:0] winner;
  logic [3:0][3:0] joined;
  logic [3:0]      issue;
  logic [3:0][1:0] winner_lane;

  function automatic logic [3:0] first_one(input logic [3:0] bits);
    first_one = bits & ~{|bits[2:0], |bits[1:0], bits[0], 1'b0};
  endfunction

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        request[bank][lane] = head_valid[lane] && (hash[lane][1:0] == 2'(bank));
      end
      rotated[bank] = request[bank] & (4'b1111 << pointer[bank]);
      winner[bank]  = (|rotated[bank]) ? first_one(rotated[bank]) : first_one(request[bank]);
      winner_lane[bank] = {winner[bank][3] | winner[bank][2], winner[bank][3] | winner[bank][1]};
      for (int lane = 0; lane < 4; lane++) begin
        joined[bank][lane] = merge ? head_valid[lane] && (|(winner[bank] & same[lane])) : winner[bank][lane];
      end
      issue[bank] = (|request[bank]) && (credit[bank] != 3'd0);
    end
  end

  // A head hashes to one bank only, so at most one bank pops it.
  always_comb begin
    pop = '0;
    for (int bank = 0; bank < 4; bank++) begin
      pop |= issue[bank] ? joined[bank] : 4'b0000;
    end
  end

  // S1 APPEND ASSEMBLY
  // A joined lane goes to the slot given by the number of joined lanes below it.
  logic [3:0][3:0][3:0] slot_select;   // bank, slot, lane
  logic [3:0][2:0]      count;
  logic [3:0][31:0]     pick_key;
  logic [3:0][7:0]      pick_hint;
  logic [3:0][5:0]      pick_set;
  logic [3:0][47:0]     pick_tid;

  function automatic logic [3:0] rank(input logic [2:0] below);
    case (below)
      3'b000:                 rank = 4'b0001;
      3'b001, 3'b010, 3'b100: rank = 4'b0010;
      3'b011, 3'b101, 3'b110: rank = 4'b0100;
      default:                rank = 4'b1000;
    endcase
  endfunction

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int position = 0; position < 4; position++) begin
          slot_select[bank][position][lane] = joined[bank][lane] & rank(3'(joined[bank] & ~(4'b1111 << lane)))[position];
        end
      end
      count[bank] = 3'(joined[bank][0]) + 3'(joined[bank][1]) + 3'(joined[bank][2]) + 3'(joined[bank][3]);

      pick_key[bank]  = '0;
      pick_hint[bank] = '0;
      pick_set[bank]  = '0;
      pick_tid[bank]  = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (winner[bank][lane]) begin
          pick_key[bank]  |= head_key[lane];
          pick_hint[bank] |= head_hint[lane];
          pick_set[bank]  |= hash[lane][7:2];
        end
        for (int position = 0; position < 4; position++) begin
          if (slot_select[bank][position][lane]) begin
            pick_tid[bank][12*position+:12] |= head_tid[lane];
          end
        end
      end
    end
  end

  // S2 BANK REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (issue[bank]) begin
        req_key[bank]   <= pick_key[bank];
        req_hint[bank]  <= pick_hint[bank];
        req_set[bank]   <= pick_set[bank];
        req_count[bank] <= count[bank];
        req_tid[bank]   <= pick_tid[bank];
      end
    end
  end

  // ROTATING PRIORITY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (issue[bank]) begin
          pointer[bank] <= winner_lane[bank] + 2'd1;
        end
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {4{3'd4}};
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        credit[bank] <= credit[bank] - 3'(issue[bank]) + 3'(req_credit[bank]);
      end
    end
  end

  assign idle = ~|head_valid & ~|req_valid & (credit == {4{3'd4}});

  // CHECKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    issue_credit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(issue[bank] && credit[bank] == 3'd0));
    credit_limit : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit[bank] <= 3'd4);
  end

endmodule
