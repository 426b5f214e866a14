// Lowest set bit finder
module wou_first_one #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  // The search runs in groups of eight, then over the groups, to keep it shallow.
  localparam int INDEX_BITS = $clog2(WIDTH);
  localparam int SPACE = 1 << INDEX_BITS;
  localparam int GROUPS = SPACE / 8;
  localparam int GROUP_BITS = INDEX_BITS - 3;

  logic [SPACE-1:0] padded;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0][2:0] group_index;
  logic [GROUP_BITS-1:0] group;

  assign padded = SPACE'(request);

  // search each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[8*g +: 8];
      group_index[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (padded[8*g + i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
  end

  // pick the lowest group
  always_comb begin
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = GROUP_BITS'(g);
      end
    end
  end

  assign found = |group_any;
  assign index = {group, group_index[group]};

endmodule
