// Vector driver and checker for one binary32 unit

module fp_unit_check #(
  parameter string NAME = "mul",
  parameter int LATENCY = 1,
  parameter int WIDTH = 32
) (
  input  logic             clk,
  output logic [31:0]      a,
  output logic [31:0]      b,
  input  logic [WIDTH-1:0] result,
  output logic             done
);

  typedef struct {
    logic        valid;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
  } vector_t;

  vector_t in_flight [$];
  int      file;
  int      checked;
  int      errors;
  int      drained;
  bit      input_done;

  // Open the vector file
  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/lane/fp";
    end
    file = $fopen({directory, "/", NAME, ".hex"}, "r");
    if (file == 0) begin
      $display("FAIL %s: cannot open %s/%s.hex", NAME, directory, NAME);
      $fatal(1);
    end
    checked = 0;
    errors = 0;
    drained = 0;
    input_done = 0;
    done = 0;
    a = 0;
    b = 0;
  end

  // Compare the result of the vector issued LATENCY + 1 edges ago, then issue the next
  always @(posedge clk) begin
    vector_t next;
    if (in_flight.size() == LATENCY + 1) begin
      vector_t oldest;
      oldest = in_flight.pop_front();
      if (oldest.valid) begin
        checked++;
        if (result !== oldest.expected[WIDTH-1:0]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %s: a=%08x b=%08x expected %08x got %08x", NAME, oldest.a, oldest.b,
                     oldest.expected[WIDTH-1:0], result);
          end
        end
        if (checked % 500000 == 0) begin
          $display("%s: %0d vectors checked, %0d errors", NAME, checked, errors);
        end
      end
    end
    next.valid = 0;
    next.a = 0;
    next.b = 0;
    next.expected = 0;
    if (!input_done) begin
      if ($fscanf(file, "%h %h %h\n", next.a, next.b, next.expected) == 3) begin
        next.valid = 1;
      end else begin
        input_done = 1;
        $fclose(file);
      end
    end
    if (input_done) begin
      drained++;
    end
    if (drained > LATENCY + 2 && !done) begin
      done <= 1;
      $display("%s: %s, %0d vectors checked, %0d errors", NAME, (errors == 0 && checked > 0) ? "PASS" : "FAIL",
               checked, errors);
    end
    in_flight.push_back(next);
    a <= next.a;
    b <= next.b;
  end

endmodule
