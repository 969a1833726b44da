// Candidate fetch for the victim selector. At start the non-empty band mask is loaded and the band heads are
// held on the snapshot clock; two candidates a cycle are then taken from the lowest bands into the candidate
// table (2 stages). Each bank gets the count reads of its candidates one request at a time, lowest candidate
// first; responses fill the count table by tag, and open or close pulses after a response mark the candidate dirty.
module rut_victim_fetch
  import rut_pkg::*;
(
  input  logic clk,
  input  logic gclk,
  input  logic snapshot_clk,
  input  logic rst_n,
  input  logic start,
  input  logic run,

  input  logic [NUM_BANDS-1:0] band_nonempty,
  input  logic [NUM_BANDS-1:0][UNIT_W-1:0] band_head,

  output logic [NUM_BANKS-1:0] rd_valid,
  output logic [NUM_BANKS-1:0][UNIT_W-1:0] rd_unit,
  output logic [NUM_BANKS-1:0][CAND_W-1:0] rd_tag,
  input  logic [NUM_BANKS-1:0] rd_ready,
  input  logic [NUM_BANKS-1:0] rd_rsp_valid,
  input  logic [NUM_BANKS-1:0][CAND_W-1:0] rd_rsp_tag,
  input  cnt_entry_t [NUM_BANKS-1:0] rd_rsp_entry,

  input  logic [NUM_BANKS-1:0] oc_valid,
  input  logic [NUM_BANKS-1:0][UNIT_W-1:0] oc_unit,

  output logic [MAX_CAND-1:0] candidate_valid,
  output logic fetch_done,
  output logic [MAX_CAND-1:0] arrived,
  output logic [MAX_CAND-1:0][UNIT_W-1:0] candidate_unit,
  output logic [MAX_CAND-1:0][CNT_W-1:0] candidate_count,
  output logic [MAX_CAND-1:0][EPOCH_W-1:0] candidate_epoch,
  output logic [MAX_CAND-1:0] dirty_next
);

  localparam int unsigned PAIRS = MAX_CAND / 2;
  localparam int unsigned PAIR_W = $clog2(PAIRS);
  localparam int unsigned WORD_BITS = UNIT_W - 3;

  function automatic logic [BAND_W-1:0] lowest_band(input logic [NUM_BANDS-1:0] bits);
    logic [BAND_W-1:0] band;
    band = '0;
    for (int i = NUM_BANDS - 1; i >= 0; i--) begin
      if (bits[i]) begin
        band = BAND_W'(i);
      end
    end
    return band;
  endfunction

  function automatic logic [CAND_W-1:0] lowest_candidate(input logic [MAX_CAND-1:0] bits);
    logic [CAND_W-1:0] candidate;
    candidate = '0;
    for (int i = MAX_CAND - 1; i >= 0; i--) begin
      if (bits[i]) begin
        candidate = CAND_W'(i);
      end
    end
    return candidate;
  endfunction

  logic [NUM_BANDS-1:0][UNIT_W-1:0] head_q;
  logic [NUM_BANDS-1:0] mask_q;
  logic [NUM_BANDS-1:0] mask_without_first;
  logic [NUM_BANDS-1:0] mask_without_two;
  logic [NUM_BANDS-1:0] mask_next;
  logic take_first;
  logic take_second;
  logic [PAIR_W:0] pair_q;
  logic [PAIR_W:0] pair_next;
  logic extract_q;

  logic write_first_q;
  logic write_second_q;
  logic [PAIR_W-1:0] write_pair_q;
  logic [BAND_W-1:0] write_band_first_q;
  logic [BAND_W-1:0] write_band_second_q;

  logic [MAX_CAND-1:0] candidate_valid_q;
  logic [MAX_CAND-1:0][UNIT_W-1:0] candidate_unit_q;

  logic [NUM_BANKS-1:0][MAX_CAND-1:0] pending;
  logic [NUM_BANKS-1:0] pick;
  logic [NUM_BANKS-1:0][CAND_W-1:0] pick_candidate;
  logic [MAX_CAND-1:0] picked;
  logic [MAX_CAND-1:0] issued_q;
  logic [NUM_BANKS-1:0] rd_valid_q;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0] rd_word_q;
  logic [NUM_BANKS-1:0][CAND_W-1:0] rd_tag_q;

  logic [MAX_CAND-1:0][2:0] candidate_bank;
  logic [MAX_CAND-1:0] hit;
  logic [MAX_CAND-1:0] touched;
  logic [MAX_CAND-1:0] arrived_q;
  logic [MAX_CAND-1:0][CNT_W-1:0] candidate_count_q;
  logic [MAX_CAND-1:0][EPOCH_W-1:0] candidate_epoch_q;
  logic [MAX_CAND-1:0] dirty_q;

  // the bank bits of an oc_unit are the number of the bank that sends it
  logic [NUM_BANKS-1:0][2:0] oc_bank;
  logic unused_oc_bank;

  // band heads of the snapshot
  always_ff @(posedge snapshot_clk) begin
    head_q <= band_head;
  end

  // take the two lowest bands left
  assign mask_without_first = mask_q & (mask_q - 1'b1);
  assign mask_without_two = mask_without_first & (mask_without_first - 1'b1);
  assign take_first = run & extract_q & (|mask_q);
  assign take_second = take_first & (|mask_without_first);
  assign pair_next = pair_q + PAIR_W'(take_first);

  always_comb begin
    mask_next = mask_q;
    if (take_second) begin
      mask_next = mask_without_two;
    end else if (take_first) begin
      mask_next = mask_without_first;
    end
  end

  always_ff @(posedge gclk) begin
    if (start) begin
      mask_q <= band_nonempty;
    end else begin
      mask_q <= mask_next;
    end
    write_pair_q <= pair_q[PAIR_W-1:0];
    write_band_first_q <= lowest_band(mask_q);
    write_band_second_q <= lowest_band(mask_without_first);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_q <= '0;
      extract_q <= 1'b0;
      write_first_q <= 1'b0;
      write_second_q <= 1'b0;
    end else begin
      if (start) begin
        pair_q <= '0;
        extract_q <= 1'b1;
      end else if (take_first) begin
        pair_q <= pair_next;
        extract_q <= (|mask_next) & (pair_next != (PAIR_W + 1)'(PAIRS));
      end
      write_first_q <= take_first;
      write_second_q <= take_second;
    end
  end

  // candidate table: even entries from the first band taken, odd entries from the second
  always_ff @(posedge gclk) begin
    for (int unsigned p = 0; p < PAIRS; p++) begin
      if (write_first_q && write_pair_q == PAIR_W'(p)) begin
        candidate_unit_q[2*p] <= head_q[write_band_first_q];
      end
      if (write_second_q && write_pair_q == PAIR_W'(p)) begin
        candidate_unit_q[2*p+1] <= head_q[write_band_second_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid_q <= '0;
    end else if (start) begin
      candidate_valid_q <= '0;
    end else begin
      for (int unsigned p = 0; p < PAIRS; p++) begin
        if (write_first_q && write_pair_q == PAIR_W'(p)) begin
          candidate_valid_q[2*p] <= 1'b1;
        end
        if (write_second_q && write_pair_q == PAIR_W'(p)) begin
          candidate_valid_q[2*p+1] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int unsigned k = 0; k < MAX_CAND; k++) begin
      candidate_bank[k] = candidate_unit_q[k][2:0];
    end
  end

  // count reads: per bank the lowest candidate not yet requested
  always_comb begin
    for (int unsigned b = 0; b < NUM_BANKS; b++) begin
      for (int unsigned k = 0; k < MAX_CAND; k++) begin
        pending[b][k] = candidate_valid_q[k] & ~issued_q[k] & (candidate_bank[k] == 3'(b));
      end
      pick[b] = run & ~rd_valid_q[b] & (|pending[b]);
      pick_candidate[b] = lowest_candidate(pending[b]);
    end
    for (int unsigned k = 0; k < MAX_CAND; k++) begin
      picked[k] = 1'b0;
      for (int unsigned b = 0; b < NUM_BANKS; b++) begin
        picked[k] = picked[k] | (pick[b] & (pick_candidate[b] == CAND_W'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      rd_valid_q <= '0;
      rd_word_q <= '0;
      rd_tag_q <= '0;
    end else begin
      issued_q <= start ? '0 : (issued_q | picked);
      for (int unsigned b = 0; b < NUM_BANKS; b++) begin
        rd_valid_q[b] <= pick[b] | (rd_valid_q[b] & ~rd_ready[b]);
        if (pick[b]) begin
          rd_word_q[b] <= candidate_unit_q[pick_candidate[b]][UNIT_W-1:3];
          rd_tag_q[b] <= pick_candidate[b];
        end
      end
    end
  end

  // responses and open or close pulses, taken from the candidate's bank
  always_comb begin
    for (int unsigned k = 0; k < MAX_CAND; k++) begin
      hit[k] = issued_q[k] & rd_rsp_valid[candidate_bank[k]] & (rd_rsp_tag[candidate_bank[k]] == CAND_W'(k));
      touched[k] = oc_valid[candidate_bank[k]]
                 & (oc_unit[candidate_bank[k]][UNIT_W-1:3] == candidate_unit_q[k][UNIT_W-1:3]);
      dirty_next[k] = ~start & (dirty_q[k] | ((arrived_q[k] | hit[k]) & touched[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q <= '0;
      dirty_q <= '0;
    end else begin
      arrived_q <= start ? '0 : (arrived_q | hit);
      dirty_q <= dirty_next;
    end
  end

  always_ff @(posedge gclk) begin
    for (int unsigned k = 0; k < MAX_CAND; k++) begin
      if (hit[k]) begin
        candidate_count_q[k] <= rd_rsp_entry[candidate_bank[k]].count;
        candidate_epoch_q[k] <= rd_rsp_entry[candidate_bank[k]].epoch;
      end
    end
  end

  always_comb begin
    for (int unsigned b = 0; b < NUM_BANKS; b++) begin
      oc_bank[b] = oc_unit[b][2:0];
    end
  end

  assign unused_oc_bank = ^oc_bank;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_read
    assign rd_valid[b] = rd_valid_q[b];
    assign rd_unit[b] = {rd_word_q[b], 3'(b)};
    assign rd_tag[b] = rd_tag_q[b];
  end

  assign candidate_valid = candidate_valid_q;
  assign fetch_done = ~extract_q & ~write_first_q;
  assign arrived = arrived_q;
  assign candidate_unit = candidate_unit_q;
  assign candidate_count = candidate_count_q;
  assign candidate_epoch = candidate_epoch_q;

endmodule
