// Picks one step of a sample word with its two predecessors, zeroed at a segment's start.
module banjul_step_select (
  input  wire [63:0] word,
  input  wire [1:0]  step_slot,
  input  wire [7:0]  older_sample_1,                // slot 3 of the word before
  input  wire [7:0]  older_sample_2,                // slot 2 of the word before
  input  wire        older_first,                   // first tag of slot 3 of the word before
  output wire [7:0]  sample,
  output reg  [7:0]  sample_1,
  output reg  [7:0]  sample_2,
  output wire [4:0]  prior,
  output wire        bank,
  output wire        first,
  output wire        empty
);

  // STEP
  wire [15:0] step = word[16 * step_slot +: 16];

  assign sample = step[7:0];
  assign prior = step[12:8];
  assign first = step[13];
  assign empty = step[14];
  assign bank = step[15];

  // PREDECESSORS
  reg [7:0] raw_sample_1;
  reg [7:0] raw_sample_2;
  reg       previous_first;

  always @(*) begin
    case (step_slot)
      2'd0: begin
        raw_sample_1 = older_sample_1;
        raw_sample_2 = older_sample_2;
        previous_first = older_first;
      end
      2'd1: begin
        raw_sample_1 = word[7:0];
        raw_sample_2 = older_sample_1;
        previous_first = word[13];
      end
      2'd2: begin
        raw_sample_1 = word[23:16];
        raw_sample_2 = word[7:0];
        previous_first = word[29];
      end
      default: begin
        raw_sample_1 = word[39:32];
        raw_sample_2 = word[23:16];
        previous_first = word[45];
      end
    endcase
  end

  // SEGMENT RULE
  always @(*) begin
    sample_1 = first ? 8'd0 : raw_sample_1;
    sample_2 = (first | previous_first) ? 8'd0 : raw_sample_2;
  end

endmodule
