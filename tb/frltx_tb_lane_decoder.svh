// ======================================================================
// frltx_tb_lane_decoder.svh  Receiver of one lane's phy_data words
// ======================================================================

class frltx_tb_lane_decoder;

  string       name;
  logic [2:0]  lane_id;
  bit          quiet = 0;

  // Block state
  bit          in_block = 0;
  bit          resync = 0;
  int          position = 0;
  logic [15:0] scrambler;
  logic [7:0]  remainder [4][4];
  logic [15:0] bodies [4];
  logic [1:0]  kinds [4];

  // Results of the last word
  bit          started = 0;
  bit          truncated = 0;
  bit          completed = 0;
  bit          word_valid = 0;
  logic [1:0]  word_kind;
  logic [63:0] word_data;

  // Totals
  int          errors = 0;
  int          blocks = 0;
  int          complete_blocks = 0;
  int          gap_words = 0;
  int          data_words = 0;

  function new(string name, logic [2:0] lane_id);
    this.name    = name;
    this.lane_id = lane_id;
  endfunction

  function void error(string message);
    errors++;
    if (!quiet)
      fail($sformatf("%s: %s", name, message));
  endfunction

  function void start_resync();
    in_block = 0;
    resync   = 1;
  endfunction

  function void feed(int codeword, logic [7:0] value);
    logic [7:0] feedback = value ^ remainder[codeword][3];
    remainder[codeword][3] = remainder[codeword][2] ^ gf_multiply(feedback, 8'd15);
    remainder[codeword][2] = remainder[codeword][1] ^ gf_multiply(feedback, 8'd54);
    remainder[codeword][1] = remainder[codeword][0] ^ gf_multiply(feedback, 8'd120);
    remainder[codeword][0] = gf_multiply(feedback, 8'd64);
  endfunction

  function void feed_clock(logic [15:0] first, logic [15:0] second);
    feed(0, first[15:8]);
    feed(1, first[7:0]);
    feed(2, second[15:8]);
    feed(3, second[7:0]);
  endfunction

  function void push(logic [35:0] data);
    logic [17:0] line [2];
    logic [1:0]  kind [2];
    logic [15:0] body [2];
    int          slot = 0;
    int          parity_index = 0;
    logic [15:0] expected [2];

    started    = 0;
    truncated  = 0;
    completed  = 0;
    word_valid = 0;
    line[0]    = data[17:0];
    line[1]    = data[35:18];
    for (int i = 0; i < 2; i++) begin
      kind[i] = line_kind(line[i]);
      body[i] = line[i][15:0];
    end

    // Idle word, or a stop inside a block
    if (data == '0) begin
      if (in_block && position != BLOCK_CLOCKS)
        truncated = 1;
      in_block = 0;
      resync   = 0;
      return;
    end

    // Block start
    if (!in_block || position == BLOCK_CLOCKS) begin
      if (kind[0] == KIND_CONTROL && body[0] == BLOCK_START_0 &&
          kind[1] == KIND_CONTROL && body[1] == BLOCK_START_1) begin
        in_block  = 1;
        resync    = 0;
        started   = 1;
        position  = 1;
        scrambler = scrambler_seed(lane_id);
        for (int c = 0; c < 4; c++)
          for (int d = 0; d < 4; d++)
            remainder[c][d] = '0;
        feed_clock(body[0], body[1]);
        blocks++;
      end else if (!resync) begin
        error($sformatf("expected a block start or 36'h0 %s, got %09h",
                        in_block ? "after a full block" : "while idle", data));
        in_block = 0;
      end
      return;
    end

    // Payload
    if (position <= PAYLOAD_LAST) begin
      feed_clock(body[0], body[1]);
      for (int i = 0; i < 2; i++) begin
        slot = (position % 2 == 1) ? i : i + 2;
        if (kind[i] == KIND_CONTROL)
          error($sformatf("control character %05h at payload clock %0d", line[i], position));
        bodies[slot] = body[i] ^ scrambler;
        kinds[slot]  = kind[i];
        scrambler    = scrambler_advance(scrambler);
      end
      if (position % 2 == 0) begin
        if (kinds[1] != kinds[0] || kinds[2] != kinds[0] || kinds[3] != kinds[0])
          error($sformatf("characters of one FIFO word have kinds %0d %0d %0d %0d at clock %0d",
                          kinds[0], kinds[1], kinds[2], kinds[3], position));
        if (kinds[0] == KIND_GAP) begin
          if ({bodies[3], bodies[2], bodies[1], bodies[0]} != '0)
            error($sformatf("gap word descrambles to %016h at clock %0d",
                            {bodies[3], bodies[2], bodies[1], bodies[0]}, position));
          gap_words++;
        end else begin
          word_valid = 1;
          word_kind  = kinds[0];
          word_data  = {bodies[3], bodies[2], bodies[1], bodies[0]};
          data_words++;
        end
      end

    // Parity
    end else begin
      parity_index = position - PAYLOAD_LAST - 1;
      expected[0]  = {remainder[0][3 - parity_index], remainder[1][3 - parity_index]};
      expected[1]  = {remainder[2][3 - parity_index], remainder[3][3 - parity_index]};
      for (int i = 0; i < 2; i++)
        if (kind[i] != KIND_CONTROL || body[i] != expected[i])
          error($sformatf("parity character %0d at clock %0d is %05h, expected %05h",
                          i, position, line[i], line_encode(KIND_CONTROL, expected[i])));
      if (position == BLOCK_CLOCKS - 1) begin
        completed = 1;
        complete_blocks++;
      end
    end
    position++;
  endfunction

endclass
