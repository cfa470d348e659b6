// Free record map with a prefetch of free indices and an exact free count.
module fwe_free_map
  import fwe_entry_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PREFETCH
  output logic [2:0]  pool_count,
  output logic [1:0]  pool_push,
  output logic [9:0]  pool_first,
  output logic [9:0]  pool_second,
  output logic [10:0] free_count,
  input  logic [1:0]  pool_take,

  // RETURNED RECORDS
  input  logic        record_free_valid,
  input  logic [9:0]  record_free_index,
  input  logic        line_free_valid,
  input  logic [9:0]  line_free_index
);

  // Each bank has a finder, which copies one word of the bank's part of the map and moves one bit of that
  // copy per cycle into its offer register, clearing it in the map. It reloads from the first non-empty word
  // of its bank in the cycle after the copy runs empty. Up to two offers enter the pool each cycle, taken in
  // turn from the bank after the last one used, so that consecutive indices, and a line's consecutive
  // records, fall in different banks. The offers are registers, so the map's clock gates are enabled from the
  // copies alone.
  logic [31:0] map [32];
  logic [31:0] copy_q [4];
  logic [2:0]  copy_word_q [4];
  logic [3:0]  offer_valid_q;
  logic [9:0]  offer_index_q [4];
  logic [1:0]  turn_q;
  logic [9:0]  pool_q [POOL_DEPTH];
  logic [2:0]  pool_count_q;
  logic [10:0] free_count_q;

  // BANK TURN
  logic [2:0]  room;
  logic [1:0]  bank;
  logic        push_first;
  logic        push_second;
  logic [1:0]  first_bank;
  logic [1:0]  second_bank;
  logic [3:0]  push;
  logic [9:0]  first_index;
  logic [9:0]  second_index;

  always_comb begin
    room = 3'(POOL_DEPTH) - pool_count_q;
    push_first = 1'b0;
    push_second = 1'b0;
    first_bank = turn_q;
    second_bank = turn_q;
    for (int k = 0; k < 4; k++) begin
      bank = turn_q + 2'(k);
      if (offer_valid_q[bank] && push_first && !push_second && room >= 3'd2) begin
        push_second = 1'b1;
        second_bank = bank;
      end
      if (offer_valid_q[bank] && !push_first && room != 3'd0) begin
        push_first = 1'b1;
        first_bank = bank;
      end
    end
    push = 4'd0;
    if (push_first)
      push[first_bank] = 1'b1;
    if (push_second)
      push[second_bank] = 1'b1;
    first_index = offer_index_q[first_bank];
    second_index = offer_index_q[second_bank];
  end

  assign pool_push = 2'(push_first) + 2'(push_second);

  // FINDERS
  logic [3:0]  copy_any;
  logic [9:0]  next_index [4];
  logic [3:0]  make_offer;
  logic [3:0]  reload;
  logic [2:0]  reload_word [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      copy_any[b] = copy_q[b] != 32'd0;
      next_index[b] = {2'(b), copy_word_q[b], 5'd0};
      for (int i = 31; i >= 0; i--)
        if (copy_q[b][i])
          next_index[b][4:0] = 5'(i);
      make_offer[b] = copy_any[b] && (!offer_valid_q[b] || push[b]);
      reload[b] = 1'b0;
      reload_word[b] = 3'd0;
      for (int w = 7; w >= 0; w--)
        if (map[b*8 + w] != 32'd0) begin
          reload[b] = !copy_any[b];
          reload_word[b] = 3'(w);
        end
    end
  end

  // MAP WORDS
  logic [31:0] take_mask [32];
  logic [31:0] free_mask [32];

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      take_mask[w] = 32'd0;
      free_mask[w] = 32'd0;
    end
    for (int b = 0; b < 4; b++)
      if (make_offer[b])
        take_mask[next_index[b][9:5]][next_index[b][4:0]] = 1'b1;
    if (record_free_valid)
      free_mask[record_free_index[9:5]][record_free_index[4:0]] = 1'b1;
    if (line_free_valid)
      free_mask[line_free_index[9:5]][line_free_index[4:0]] = 1'b1;
  end

  for (genvar w = 0; w < 32; w++) begin : gen_word
    logic        word_clk;
    logic [31:0] word_q;

    fwe_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (!rst_n || take_mask[w] != 32'd0 || free_mask[w] != 32'd0),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n)
        word_q <= 32'hFFFF_FFFF;
      else
        word_q <= (word_q & ~take_mask[w]) | free_mask[w];
    end

    assign map[w] = word_q;
  end

  // COPIES, OFFERS AND TURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= 2'd0;
      offer_valid_q <= 4'd0;
      for (int b = 0; b < 4; b++) begin
        copy_q[b] <= 32'd0;
        copy_word_q[b] <= 3'd0;
      end
    end else begin
      if (push_second)
        turn_q <= second_bank + 2'd1;
      else if (push_first)
        turn_q <= first_bank + 2'd1;
      for (int b = 0; b < 4; b++) begin
        offer_valid_q[b] <= make_offer[b] || (offer_valid_q[b] && !push[b]);
        if (reload[b]) begin
          copy_q[b] <= map[b*8 + int'(reload_word[b])];
          copy_word_q[b] <= reload_word[b];
        end else if (make_offer[b])
          copy_q[b][next_index[b][4:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (make_offer[b])
        offer_index_q[b] <= next_index[b];
  end

  // POOL
  logic [2:0] kept;
  logic [9:0] remaining [POOL_DEPTH];

  always_comb begin
    kept = pool_count_q - 3'(pool_take);
    for (int j = 0; j < POOL_DEPTH; j++) begin
      remaining[j] = pool_q[j];
      if (pool_take == 2'd1 && j + 1 < POOL_DEPTH)
        remaining[j] = pool_q[j + 1];
      if (pool_take == 2'd2 && j + 2 < POOL_DEPTH)
        remaining[j] = pool_q[j + 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pool_count_q <= 3'd0;
    else
      pool_count_q <= kept + 3'(push_first) + 3'(push_second);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < POOL_DEPTH; j++) begin
      if (3'(j) < kept)
        pool_q[j] <= remaining[j];
      else if (3'(j) == kept)
        pool_q[j] <= first_index;
      else if (3'(j) == kept + 3'd1)
        pool_q[j] <= second_index;
    end
  end

  // FREE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n)
      free_count_q <= 11'd1024;
    else
      free_count_q <= free_count_q - 11'(pool_take) + 11'(record_free_valid) + 11'(line_free_valid);
  end

  assign pool_count = pool_count_q;
  assign pool_first = pool_q[0];
  assign pool_second = pool_q[1];
  assign free_count = free_count_q;

endmodule
