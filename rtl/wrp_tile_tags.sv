// The tile tags keep the tag, valid, pending and used-by-current-cell bits of
// every line in flops, with a round-robin replacement pointer per set. Each eye
// has one lookup port per tile group {ty[0], tx[0]}; the tiles of a footprint
// always fall into different groups, so a port selects among a quarter of the
// sets only. Allocation has a port of its own and takes two cycles. The first
// looks the tile up and picks a victim, and the second writes the line unless
// the victim was looked up or became protected in the meantime.
module wrp_tile_tags #(
  parameter  int CACHE_LINES = 128,
  localparam int LINE_BITS = $clog2(CACHE_LINES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        frame_begin,
  input  logic                        cell_clear,
  // demand lookup ports [eye][group]
  input  logic [1:0][3:0]             port_valid,
  input  logic [1:0][3:0][8:0]        port_tx,
  input  logic [1:0][3:0][8:0]        port_ty,
  output logic [1:0][3:0]             port_hit,
  output logic [1:0][3:0]             port_pending,
  output logic [1:0][3:0][LINE_BITS-1:0] port_line,
  // allocation requests, demand first
  input  logic                        demand_valid,
  input  logic [8:0]                  demand_tx,
  input  logic [8:0]                  demand_ty,
  input  logic                        probe_valid,
  input  logic [8:0]                  probe_tx,
  input  logic [8:0]                  probe_ty,
  output logic                        probe_taken,
  // lines referenced by the slots in Q and B
  input  logic [15:0]                 reference_valid,
  input  logic [15:0][LINE_BITS-1:0]  reference_line,
  // new lines to the fill unit
  input  logic                        demand_room,
  input  logic                        prefetch_room,
  output logic                        alloc_valid,
  output logic                        alloc_prefetch,
  output logic [8:0]                  alloc_tx,
  output logic [8:0]                  alloc_ty,
  output logic [LINE_BITS-1:0]        alloc_line,
  // filled lines
  input  logic [1:0]                  complete_valid,
  input  logic [1:0][LINE_BITS-1:0]   complete_line,
  output logic                        tags_busy
);

  localparam int SETS = CACHE_LINES / 4;
  localparam int SET_BITS = LINE_BITS - 2;
  localparam int GROUP_SETS = SETS / 4;
  localparam int GROUP_BITS = SET_BITS - 2;
  localparam int TAG_BITS = 18 - SET_BITS;

  // Set index {ty[1:0], tx[2:0]} for 32 sets and {ty[0], tx[2:0]} for 16; the
  // tag is the rest of the tile coordinates.
  function automatic logic [SET_BITS-1:0] set_of(input logic [2:0] tx_low, input logic [1:0] ty_low);
    return SET_BITS'({ty_low, tx_low});
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(input logic [8:3] tx_high, input logic [8:1] ty_high);
    return TAG_BITS'({tx_high, ty_high} >> (SET_BITS - 4));
  endfunction

  function automatic logic [GROUP_BITS-1:0] group_index_of(input logic [2:1] tx_middle, input logic ty_middle);
    return GROUP_BITS'({ty_middle, tx_middle});
  endfunction

  // Line state
  logic [SETS-1:0][3:0][TAG_BITS-1:0] tag;
  logic [SETS-1:0][3:0]                valid;
  logic [SETS-1:0][3:0]                pending;
  logic [SETS-1:0][3:0]                used;
  logic [SETS-1:0][1:0]                pointer;

  // Sets of each tile group
  logic [3:0][GROUP_SETS-1:0][3:0][TAG_BITS-1:0] group_tag;
  logic [3:0][GROUP_SETS-1:0][3:0]                group_valid;
  logic [3:0][GROUP_SETS-1:0][3:0]                group_pending;

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar k = 0; k < GROUP_SETS; k++) begin : g_set
      localparam int S = (g % 2) + 2 * (k % 4) + 8 * (g / 2) + 16 * (k / 4);
      for (genvar w = 0; w < 4; w++) begin : g_way
        assign group_tag[g][k][w] = tag[S][w];
      end
      assign group_valid[g][k] = valid[S];
      assign group_pending[g][k] = pending[S];
    end
  end

  // Demand lookup ports
  logic [1:0][3:0][GROUP_BITS-1:0] port_index;
  logic [1:0][3:0][SET_BITS-1:0]   port_set;
  logic [1:0][3:0][TAG_BITS-1:0]   port_tag;
  logic [1:0][3:0][3:0]            port_hit_way;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    for (genvar g = 0; g < 4; g++) begin : g_port
      logic [3:0] match;

      assign port_index[e][g] = group_index_of(port_tx[e][g][2:1], port_ty[e][g][1]);
      assign port_set[e][g] = set_of(port_tx[e][g][2:0], port_ty[e][g][1:0]);
      assign port_tag[e][g] = tag_of(port_tx[e][g][8:3], port_ty[e][g][8:1]);

      for (genvar w = 0; w < 4; w++) begin : g_way
        assign match[w] = group_tag[g][port_index[e][g]][w] == port_tag[e][g];
      end

      assign port_hit_way[e][g] = port_valid[e][g] ? (match & group_valid[g][port_index[e][g]]) : 4'd0;
      assign port_hit[e][g] = |port_hit_way[e][g];
      assign port_pending[e][g] = port_valid[e][g] && |(match & group_pending[g][port_index[e][g]]);
      assign port_line[e][g] = {port_set[e][g],
                                port_hit_way[e][g][3] | port_hit_way[e][g][2],
                                port_hit_way[e][g][3] | port_hit_way[e][g][1]};
    end
  end

  // Allocation port
  logic                decide_valid;
  logic                decide_prefetch;
  logic [8:0]          decide_tx;
  logic [8:0]          decide_ty;
  logic [SET_BITS-1:0] decide_set;
  logic [1:0]          decide_way;
  logic                victim_valid;
  logic [TAG_BITS-1:0] victim_tag;

  logic                source_valid;
  logic                source_probe;
  logic [8:0]          source_tx;
  logic [8:0]          source_ty;
  logic [SET_BITS-1:0] alloc_set;

  assign source_valid = demand_valid || probe_valid;
  assign source_probe = !demand_valid;
  assign source_tx = demand_valid ? demand_tx : probe_tx;
  assign source_ty = demand_valid ? demand_ty : probe_ty;

  // The write cycle looks at the set being written, the decide cycle at the
  // set of the new tile.
  assign alloc_set = decide_valid ? decide_set : set_of(source_tx[2:0], source_ty[1:0]);

  logic [3:0][TAG_BITS-1:0] way_tag;
  logic [3:0] way_match;
  logic [3:0] way_valid;
  logic [3:0] way_pending;
  logic [3:0] way_used;
  logic [3:0] way_referenced;
  logic [1:0] way_pointer;

  assign way_valid = valid[alloc_set];
  assign way_pending = pending[alloc_set];
  assign way_used = used[alloc_set];

  for (genvar w = 0; w < 4; w++) begin : g_alloc_way
    logic [LINE_BITS-1:0] line;
    logic [15:0]          reference_match;

    assign line = {alloc_set, 2'(w)};
    assign way_tag[w] = tag[alloc_set][w];
    assign way_match[w] = way_tag[w] == tag_of(source_tx[8:3], source_ty[8:1]);

    for (genvar i = 0; i < 16; i++) begin : g_reference
      assign reference_match[i] = reference_valid[i] && reference_line[i] == line;
    end
    assign way_referenced[w] = |reference_match;
  end

  assign way_pointer = pointer[alloc_set];

  // Victim: a free way first, else round robin from the pointer over ways
  // that are neither pending nor referenced (nor used, for a probe)
  logic [3:0] way_free;
  logic [3:0] way_available;
  logic [3:0] available_rotated;
  logic [1:0] rotated_choice;
  logic [1:0] victim_way;
  logic       victim_found;
  logic       present;
  logic       room;
  logic       decide;

  assign way_free = ~way_valid & ~way_pending;
  assign way_available = ~way_pending & ~way_referenced & ~(source_probe ? way_used : 4'd0);
  assign available_rotated = 4'({way_available, way_available} >> way_pointer);

  always_comb begin
    rotated_choice = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (available_rotated[w]) begin
        rotated_choice = 2'(w);
      end
    end
  end

  always_comb begin
    victim_way = way_pointer + rotated_choice;
    for (int w = 3; w >= 0; w--) begin
      if (way_free[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  assign victim_found = |way_free || |way_available;
  assign present = |(way_match & (way_valid | way_pending));
  assign room = source_probe ? prefetch_room : demand_room;
  assign decide = !decide_valid && source_valid && !present && victim_found && room;
  assign probe_taken = !decide_valid && !demand_valid && probe_valid
                    && (present || !victim_found || prefetch_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= decide && !frame_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      decide_prefetch <= source_probe;
      decide_tx <= source_tx;
      decide_ty <= source_ty;
      decide_set <= set_of(source_tx[2:0], source_ty[1:0]);
      decide_way <= victim_way;
      victim_valid <= way_valid[victim_way];
      victim_tag <= way_tag[victim_way];
    end
  end

  // Write cycle. A port hits the victim exactly when it looks up the tile
  // the victim held, so the ports' tiles are compared with that tile instead
  // of going through their lookup muxes.
  logic [1:0][3:0] victim_lookup;
  logic            abort;

  for (genvar e = 0; e < 2; e++) begin : g_victim_eye
    for (genvar g = 0; g < 4; g++) begin : g_port
      assign victim_lookup[e][g] = port_valid[e][g] && port_set[e][g] == decide_set && port_tag[e][g] == victim_tag;
    end
  end

  assign abort = way_referenced[decide_way]
              || (victim_valid && |victim_lookup)
              || (decide_prefetch && way_used[decide_way])
              || frame_begin;
  assign alloc_valid = decide_valid && !abort;
  assign alloc_prefetch = decide_prefetch;
  assign alloc_tx = decide_tx;
  assign alloc_ty = decide_ty;
  assign alloc_line = {decide_set, decide_way};
  assign tags_busy = decide_valid;

  // Line updates
  logic [SETS-1:0]      decide_set_hit;
  logic [1:0][SETS-1:0] complete_set_hit;
  logic [3:0]           decide_way_hit;
  logic [1:0][3:0]      complete_way_hit;

  for (genvar set = 0; set < SETS; set++) begin : g_set_decode
    assign decide_set_hit[set] = decide_set == SET_BITS'(set);
    assign complete_set_hit[0][set] = complete_line[0][LINE_BITS-1:2] == SET_BITS'(set);
    assign complete_set_hit[1][set] = complete_line[1][LINE_BITS-1:2] == SET_BITS'(set);
  end

  for (genvar w = 0; w < 4; w++) begin : g_way_decode
    assign decide_way_hit[w] = decide_way == 2'(w);
    assign complete_way_hit[0][w] = complete_line[0][1:0] == 2'(w);
    assign complete_way_hit[1][w] = complete_line[1][1:0] == 2'(w);
  end

  for (genvar set = 0; set < SETS; set++) begin : g_line_set
    localparam int G = 2 * ((set / 8) % 2) + set % 2;
    localparam int K = (set / 2) % 4 + 4 * (set / 16);

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic allocate;
      logic complete;
      logic hit;

      assign allocate = alloc_valid && decide_set_hit[set] && decide_way_hit[w];
      assign complete = (complete_valid[0] && complete_set_hit[0][set] && complete_way_hit[0][w])
                     || (complete_valid[1] && complete_set_hit[1][set] && complete_way_hit[1][w]);
      assign hit = (port_hit_way[0][G][w] && port_index[0][G] == GROUP_BITS'(K))
                || (port_hit_way[1][G][w] && port_index[1][G] == GROUP_BITS'(K));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[set][w] <= 1'b0;
          pending[set][w] <= 1'b0;
          used[set][w] <= 1'b0;
        end else if (frame_begin) begin
          valid[set][w] <= 1'b0;
          pending[set][w] <= 1'b0;
          used[set][w] <= 1'b0;
        end else begin
          if (allocate) begin
            valid[set][w] <= 1'b0;
            pending[set][w] <= 1'b1;
          end else if (complete) begin
            valid[set][w] <= 1'b1;
            pending[set][w] <= 1'b0;
          end
          if (cell_clear) begin
            used[set][w] <= 1'b0;
          end else if (allocate) begin
            used[set][w] <= !decide_prefetch;
          end else if (hit) begin
            used[set][w] <= 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (allocate) begin
          tag[set][w] <= tag_of(decide_tx[8:3], decide_ty[8:1]);
        end
      end
    end
  end

  // An aborted write moves the pointer too, so the next try picks another way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (decide_valid) begin
      pointer[decide_set] <= decide_way + 2'd1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 2; i++) begin
        if (complete_valid[i]) begin
          assert (pending[complete_line[i][LINE_BITS-1:2]][complete_line[i][1:0]])
            else $error("fill completes line %0d that is not pending", complete_line[i]);
        end
      end
      if (alloc_valid) begin
        assert (!pending[decide_set][decide_way])
          else $error("allocation replaces pending line %0d", alloc_line);
      end
      if (!frame_begin) begin
        for (int i = 0; i < 16; i++) begin
          if (reference_valid[i]) begin
            assert (valid[reference_line[i][LINE_BITS-1:2]][reference_line[i][1:0]])
              else $error("line %0d of a slot in Q or B is no longer valid", reference_line[i]);
          end
        end
      end
      for (int e = 0; e < 2; e++) begin
        for (int g = 0; g < 4; g++) begin
          assert ($countones(port_hit_way[e][g]) <= 1)
            else $error("tile hits two ways");
        end
      end
    end
  end

endmodule
