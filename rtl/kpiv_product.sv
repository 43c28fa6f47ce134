// Unsigned 8 x 8 product of the correlation lane, kept shallow from the late
// input a. The triple of b is formed while a is still on its way, so each pair
// of bits of a only selects 0, b, 2b or 3b as one of four rows. A Dadda tree of
// full and half adders reduces the rows to two, and a Sklansky prefix adder
// adds those.
module kpiv_product (
    input  logic [7:0]  a,
    input  logic [7:0]  b,
    output logic [15:0] product
);

    localparam int WIDTH = 16;
    localparam int ROWS = 4;
    localparam int ROW_WIDTH = 10;

    // Rows and column heights
    function automatic bit row_has_bit(input int row, input int column);
        return column >= 2 * row && column < 2 * row + ROW_WIDTH;
    endfunction

    function automatic int first_height(input int column);
        int height = 0;
        for (int row = 0; row < ROWS; row++) height += int'(row_has_bit(row, column));
        return height;
    endfunction

    function automatic int row_of_bit(input int column, input int index);
        int found = 0;
        for (int row = 0; row < ROWS; row++) begin
            if (row_has_bit(row, column)) begin
                if (found == index) return row;
                found++;
            end
        end
        return 0;
    endfunction

    function automatic int tallest_column();
        int height = 0;
        for (int column = 0; column < WIDTH; column++)
            if (first_height(column) > height) height = first_height(column);
        return height;
    endfunction

    // Dadda heights 2, 3, 4, 6, 9, ..., and the stages that the tallest column needs
    function automatic int dadda_height(input int step);
        int height = 2;
        for (int k = 1; k < step; k++) height = height * 3 / 2;
        return height;
    endfunction

    function automatic int stage_count();
        int count = 0;
        while (dadda_height(count + 1) < tallest_column()) count++;
        return count;
    endfunction

    localparam int DEPTH = tallest_column();
    localparam int STAGES = stage_count();

    // Adders of each stage, from the least significant column up
    localparam int HEIGHT = 0;
    localparam int FULL = 1;
    localparam int HALF = 2;

    function automatic int plan(input int stage, input int column, input int item);
        int height [WIDTH];
        int fulls [WIDTH];
        int halves [WIDTH];
        int carries;
        int excess;
        for (int c = 0; c < WIDTH; c++) height[c] = first_height(c);
        for (int s = 0; s <= stage; s++) begin
            if (s == stage && item == HEIGHT) return height[column];
            for (int c = 0; c < WIDTH; c++) begin
                carries = c == 0 ? 0 : fulls[c-1] + halves[c-1];
                excess = height[c] + carries - dadda_height(STAGES - s);
                fulls[c] = excess > 0 ? excess / 2 : 0;
                halves[c] = excess > 0 ? excess % 2 : 0;
            end
            if (s == stage) return item == FULL ? fulls[column] : halves[column];
            for (int c = 0; c < WIDTH; c++) begin
                carries = c == 0 ? 0 : fulls[c-1] + halves[c-1];
                height[c] = height[c] - 2 * fulls[c] - halves[c] + carries;
            end
        end
        return 0;
    endfunction

    // Multiples of b
    logic [ROW_WIDTH-1:0] single;
    logic [ROW_WIDTH-1:0] double;
    logic [ROW_WIDTH-1:0] triple;

    assign single = ROW_WIDTH'(b);
    assign double = ROW_WIDTH'({b, 1'b0});
    assign triple = single + double;

    // One row for each pair of bits of a
    logic [WIDTH-1:0] rows [ROWS];

    for (genvar row = 0; row < ROWS; row++) begin : select
        logic pick_single;
        logic pick_double;
        logic pick_triple;
        logic [ROW_WIDTH-1:0] multiple;

        assign pick_single = a[2*row] & ~a[2*row+1];
        assign pick_double = ~a[2*row] & a[2*row+1];
        assign pick_triple = a[2*row] & a[2*row+1];
        assign multiple = ({ROW_WIDTH{pick_single}} & single)
                        | ({ROW_WIDTH{pick_double}} & double)
                        | ({ROW_WIDTH{pick_triple}} & triple);
        assign rows[row] = WIDTH'(multiple) << (2 * row);
    end

    // Dadda tree. Level 0 holds the row bits by column. Each later level holds
    // the bits that its stage passes on, then the sums of the stage's adders in
    // that column, then the carries of those in the column below.
    for (genvar s = 0; s <= STAGES; s++) begin : level
        logic [DEPTH-1:0] bits [WIDTH];

        if (s == 0) begin : partial
            for (genvar c = 0; c < WIDTH; c++) begin : column
                for (genvar k = 0; k < DEPTH; k++) begin : place
                    if (k < first_height(c)) begin : used
                        localparam int ROW = row_of_bit(c, k);
                        assign bits[c][k] = rows[ROW][c];
                    end else begin : spare
                        assign bits[c][k] = 1'b0;
                    end
                end
            end
        end else begin : stage
            logic [DEPTH-1:0] sums [WIDTH];
            logic [DEPTH-1:0] carries [WIDTH];

            for (genvar c = 0; c < WIDTH; c++) begin : column
                localparam int FULLS = plan(s - 1, c, FULL);
                localparam int HALVES = plan(s - 1, c, HALF);
                localparam int PASSED = plan(s - 1, c, HEIGHT) - 3 * FULLS - 2 * HALVES;
                localparam int CARRIES_IN = c > 0 ? plan(s - 1, c - 1, FULL) + plan(s - 1, c - 1, HALF) : 0;

                logic [DEPTH-1:0] below;

                assign below = level[s-1].bits[c];

                for (genvar k = 0; k < FULLS; k++) begin : full_adder
                    logic [2:0] inputs;
                    logic half_sum;

                    assign inputs = below[3*k +: 3];
                    assign half_sum = inputs[0] ^ inputs[1];
                    assign sums[c][k] = half_sum ^ inputs[2];
                    assign carries[c][k] = (inputs[0] & inputs[1]) | (half_sum & inputs[2]);
                end

                for (genvar k = 0; k < HALVES; k++) begin : half_adder
                    logic [1:0] inputs;

                    assign inputs = below[3*FULLS+2*k +: 2];
                    assign sums[c][FULLS+k] = inputs[0] ^ inputs[1];
                    assign carries[c][FULLS+k] = inputs[0] & inputs[1];
                end

                for (genvar k = FULLS + HALVES; k < DEPTH; k++) begin : idle
                    assign sums[c][k] = 1'b0;
                    assign carries[c][k] = 1'b0;
                end

                // Next column of bits
                for (genvar k = 0; k < DEPTH; k++) begin : place
                    if (k < PASSED) begin : pass
                        assign bits[c][k] = below[3*FULLS+2*HALVES+k];
                    end else if (k < PASSED + FULLS + HALVES) begin : sum
                        assign bits[c][k] = sums[c][k-PASSED];
                    end else if (k < PASSED + FULLS + HALVES + CARRIES_IN) begin : carry
                        assign bits[c][k] = carries[c > 0 ? c - 1 : 0][k-PASSED-FULLS-HALVES];
                    end else begin : spare
                        assign bits[c][k] = 1'b0;
                    end
                end
            end
        end
    end

    // Sklansky prefix adder of the last two rows
    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0] addend_x;
    logic [WIDTH-1:0] addend_y;

    for (genvar c = 0; c < WIDTH; c++) begin : addends
        assign addend_x[c] = level[STAGES].bits[c][0];
        assign addend_y[c] = level[STAGES].bits[c][1];
    end

    for (genvar l = 0; l <= LEVELS; l++) begin : prefix
        logic [WIDTH-1:0] generate_bits;
        logic [WIDTH-1:0] propagate_bits;

        if (l == 0) begin : first
            assign generate_bits = addend_x & addend_y;
            assign propagate_bits = addend_x ^ addend_y;
        end else begin : combine
            for (genvar i = 0; i < WIDTH; i++) begin : node
                localparam int SPAN = 1 << (l - 1);
                localparam int PARTNER = (i / SPAN) % 2 == 1 ? (i / SPAN) * SPAN - 1 : i;

                if (PARTNER != i) begin : merge
                    assign generate_bits[i] = prefix[l-1].generate_bits[i]
                                            | (prefix[l-1].propagate_bits[i] & prefix[l-1].generate_bits[PARTNER]);
                    assign propagate_bits[i] = prefix[l-1].propagate_bits[i] & prefix[l-1].propagate_bits[PARTNER];
                end else begin : hold
                    assign generate_bits[i] = prefix[l-1].generate_bits[i];
                    assign propagate_bits[i] = prefix[l-1].propagate_bits[i];
                end
            end
        end
    end

    assign product = prefix[0].propagate_bits ^ {prefix[LEVELS].generate_bits[WIDTH-2:0], 1'b0};

endmodule
