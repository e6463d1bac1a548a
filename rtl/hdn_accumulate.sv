// Group sums of the lane products, then the total of each bin with rounding

module hdn_accumulate (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  active,
  input  logic [9:0][2:0][19:0] product,
  input  logic                  product_valid,
  input  logic                  product_first,
  input  logic                  product_last,
  output logic [2:0][11:0]      total,
  output logic                  total_valid,
  output logic                  total_first,
  output logic                  total_last
);

  logic [1:0] valid_q;
  logic [1:0] first_q;
  logic [1:0] last_q;
  logic       sum_clk;

  // The total stage runs one cycle behind the products, so its own valid bit keeps the gate open.
  hdn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (active | valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // word marks
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[0], product_valid};
      first_q <= {first_q[0], product_first};
      last_q <= {last_q[0], product_last};
    end
  end

  // Sums are formed two bits wider than kept, for the assertions alone. The weights add up to 256 and
  // counts are at most 4095, so every sum of products fits 20 bits.
  logic [2:0][2:0][21:0] group_sum;
  logic [2:0][2:0][19:0] group_q;
  logic [2:0][19:0]      prior_q;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 3; i++) begin
        group_sum[g][i] = 22'(product[3 * g][i]) + 22'(product[3 * g + 1][i]) + 22'(product[3 * g + 2][i]);
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 3; i++) begin
        group_q[g][i] <= group_sum[g][i][19:0];
      end
    end
    prior_q <= product[9];
  end

  // total and rounding
  logic [2:0][21:0] rounded_sum;
  logic [2:0][11:0] total_q;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      rounded_sum[i] = 22'(group_q[0][i]) + 22'(group_q[1][i]) + 22'(group_q[2][i]) + 22'(prior_q[i]) + 22'd128;
    end
  end

  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 3; i++) begin
      total_q[i] <= rounded_sum[i][19:8];
    end
  end

  // A scan shift leaves its data in the registers until the next reset, so the checks wait for that reset
`ifndef SYNTHESIS
  logic scan_data_held;

  always_ff @(posedge clk) begin
    scan_data_held <= scan_en | (scan_data_held & ~rst);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (!rst && !scan_en && !scan_data_held && product_valid) begin
        assert (group_sum[0][i][21:20] == 2'd0 && group_sum[1][i][21:20] == 2'd0 && group_sum[2][i][21:20] == 2'd0);
      end
      if (!rst && !scan_en && !scan_data_held && valid_q[0]) begin
        assert (rounded_sum[i][21:20] == 2'd0);
      end
    end
  end
`endif

  assign total = total_q;
  assign total_valid = valid_q[1];
  assign total_first = first_q[1];
  assign total_last = last_q[1];

endmodule
