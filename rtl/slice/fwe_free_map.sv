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

  // Two finders each own half of the map (records 0 to 511 and 512 to 1023), so consecutive
  // prefetched indices alternate between bank pairs. A finder copies one word of the map and
  // takes one bit of that copy per cycle; it reloads from the first non-empty word of its half
  // in the cycle after the copy runs empty.
  logic [31:0] map [32];
  logic [31:0] copy_q [2];
  logic [3:0]  copy_word_q [2];
  logic [9:0]  pool_q [POOL_DEPTH];
  logic [2:0]  pool_count_q;
  logic [10:0] free_count_q;

  // FINDERS
  logic [1:0]  found;
  logic [9:0]  found_index [2];
  logic [1:0]  push;
  logic [1:0]  reload;
  logic [3:0]  reload_word [2];
  logic [31:0] take_mask [32];
  logic [2:0]  room;

  always_comb begin
    room = 3'(POOL_DEPTH) - pool_count_q;
    for (int f = 0; f < 2; f++) begin
      found[f] = copy_q[f] != 32'd0;
      found_index[f] = {1'(f), copy_word_q[f], 5'd0};
      for (int b = 31; b >= 0; b--)
        if (copy_q[f][b])
          found_index[f][4:0] = 5'(b);
      reload[f] = 1'b0;
      reload_word[f] = 4'd0;
      for (int w = 15; w >= 0; w--)
        if (map[f*16 + w] != 32'd0) begin
          reload[f] = !found[f];
          reload_word[f] = 4'(w);
        end
    end
    push[0] = found[0] && room != 3'd0;
    push[1] = found[1] && room > 3'(push[0]);
  end

  assign pool_push = 2'(push[0]) + 2'(push[1]);

  // MAP WORDS
  logic [31:0] free_mask [32];

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      take_mask[w] = 32'd0;
      free_mask[w] = 32'd0;
    end
    for (int f = 0; f < 2; f++)
      if (push[f])
        take_mask[found_index[f][9:5]][found_index[f][4:0]] = 1'b1;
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

  // COPIES
  always_ff @(posedge clk) begin
    if (!rst_n)
      for (int f = 0; f < 2; f++) begin
        copy_q[f] <= 32'd0;
        copy_word_q[f] <= 4'd0;
      end
    else
      for (int f = 0; f < 2; f++)
        if (reload[f]) begin
          copy_q[f] <= map[f*16 + int'(reload_word[f])];
          copy_word_q[f] <= reload_word[f];
        end else if (push[f])
          copy_q[f][found_index[f][4:0]] <= 1'b0;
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
      pool_count_q <= kept + 3'(push[0]) + 3'(push[1]);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < POOL_DEPTH; j++) begin
      if (3'(j) < kept)
        pool_q[j] <= remaining[j];
      else if (3'(j) == kept)
        pool_q[j] <= push[0] ? found_index[0] : found_index[1];
      else if (3'(j) == kept + 3'd1)
        pool_q[j] <= found_index[1];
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
