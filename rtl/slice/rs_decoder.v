`default_nettype none

// RS(42,38) t = 2 decoder over GF(2^6) in three stages of one frame each.
// Stage A folds the received word into the syndromes six symbols a cycle, stage
// B solves the closed-form key equation, and stage C runs the Chien search and
// Forney values seven positions a cycle while it writes the corrected data.
// Each stage fits in the 8 cycles between frames, so the arithmetic is shared.

module rs_decoder #(
    parameter [251:0] CODE_MASK = 252'd0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         enable,

    input  wire         start,
    input  wire         cancel,
    input  wire [251:0] code,
    output wire         ready,
    output wire         busy,

    output reg          done,
    output reg          failed,
    output reg  [1:0]   corrected,
    output reg  [227:0] data
);

    // Field arithmetic, p(x) = x^6 + x + 1

    function [5:0] gf_mul;
        input [5:0] a;
        input [5:0] b;
        integer i;
        reg [5:0] product;
        reg [5:0] shifted;
        begin
            product = 6'd0;
            shifted = a;
            for (i = 0; i < 6; i = i + 1) begin
                if (b[i])
                    product = product ^ shifted;
                shifted = {shifted[4:0], 1'b0} ^ (shifted[5] ? 6'h03 : 6'h00);
            end
            gf_mul = product;
        end
    endfunction

    function [5:0] gf_pow;
        input integer exponent;
        integer i;
        begin
            gf_pow = 6'd1;
            for (i = 0; i < exponent % 63; i = i + 1)
                gf_pow = gf_mul(gf_pow, 6'd2);
        end
    endfunction

    // Entry a holds 1 / a, and 0 for a = 0
    function [383:0] inverse_table;
        input integer unused;
        integer e;
        begin
            inverse_table = 384'd0;
            for (e = 0; e < 63; e = e + 1)
                inverse_table[6 * gf_pow(e) +: 6] = gf_pow(63 - e);
        end
    endfunction

    localparam [383:0] INVERSE = inverse_table(0);

    function [1:0] add_saturated;
        input [1:0] count;
        input [6:0] flags;
        integer i;
        reg [2:0] sum;
        begin
            sum = {1'b0, count};
            for (i = 0; i < 7; i = i + 1)
                if (flags[i] && sum != 3'd3)
                    sum = sum + 3'd1;
            add_saturated = sum[1:0];
        end
    endfunction

    // Stage control

    reg       a_active;
    reg [2:0] a_group;
    reg       b1_active;
    reg       b2_active;
    reg       c_active;
    reg [2:0] c_group;

    wire a_last = a_active && a_group == 3'd6;
    wire c_last = c_active && c_group == 3'd5;

    assign ready = !a_active;
    assign busy  = a_active || b1_active || b2_active || c_active || done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_active  <= 1'b0;
            a_group   <= 3'd0;
            b1_active <= 1'b0;
            b2_active <= 1'b0;
            c_active  <= 1'b0;
            c_group   <= 3'd0;
        end else if (enable) begin
            if (cancel) begin
                a_active  <= 1'b0;
                b1_active <= 1'b0;
                b2_active <= 1'b0;
                c_active  <= 1'b0;
            end else begin
                if (start && !a_active) begin
                    a_active <= 1'b1;
                    a_group  <= 3'd0;
                end else if (a_active) begin
                    a_active <= !a_last;
                    a_group  <= a_group + 3'd1;
                end
                b1_active <= a_last;
                b2_active <= b1_active;
                if (b2_active) begin
                    c_active <= 1'b1;
                    c_group  <= 3'd0;
                end else if (c_active) begin
                    c_active <= !c_last;
                    c_group  <= c_group + 3'd1;
                end
            end
        end
    end

    // Stage A: received word and syndromes

    reg [251:0] received;
    reg [227:0] held;
    reg [5:0]   syndrome [1:4];

    wire [251:0] word = received ^ CODE_MASK;

    reg [35:0] group_bits;
    always @* begin
        case (a_group)
            3'd0:    group_bits = word[251:216];
            3'd1:    group_bits = word[215:180];
            3'd2:    group_bits = word[179:144];
            3'd3:    group_bits = word[143:108];
            3'd4:    group_bits = word[107:72];
            3'd5:    group_bits = word[71:36];
            default: group_bits = word[35:0];
        endcase
    end

    // Horner step, highest degree first
    reg [5:0] syndrome_next [1:4];
    integer j, k;
    always @* begin
        for (j = 1; j <= 4; j = j + 1) begin
            syndrome_next[j] = gf_mul(syndrome[j], gf_pow(6 * j));
            for (k = 0; k < 6; k = k + 1)
                syndrome_next[j] = syndrome_next[j]
                                 ^ gf_mul(group_bits[35 - 6 * k -: 6], gf_pow(j * (5 - k)));
        end
    end

    // Parity symbols are needed for the syndromes only
    always @(posedge clk) begin
        if (enable) begin
            if (start && !a_active)
                received <= code;
            if (a_last && !cancel)
                held <= received[251:24];
        end
    end

    integer s;
    always @(posedge clk) begin
        if (enable) begin
            for (s = 1; s <= 4; s = s + 1) begin
                if (start && !a_active)
                    syndrome[s] <= 6'd0;
                else if (a_active)
                    syndrome[s] <= syndrome_next[s];
            end
        end
    end

    // Stage B1: locator Lambda(x) = l0 + l1 x + l2 x^2

    // Two errors: Lambda = det + num1 x + num2 x^2. One error: Lambda = S1 + S2 x,
    // and then num1 must be zero as well.
    wire [5:0] det  = gf_mul(syndrome[1], syndrome[3]) ^ gf_mul(syndrome[2], syndrome[2]);
    wire [5:0] num1 = gf_mul(syndrome[1], syndrome[4]) ^ gf_mul(syndrome[2], syndrome[3]);
    wire [5:0] num2 = gf_mul(syndrome[2], syndrome[4]) ^ gf_mul(syndrome[3], syndrome[3]);
    wire       two  = |det;

    wire [5:0] lambda0_next = two ? det  : syndrome[1];
    wire [5:0] lambda1_next = two ? num1 : syndrome[2];
    wire [5:0] lambda2_next = two ? num2 : 6'd0;

    reg [5:0] lambda0;
    reg [5:0] lambda1;
    reg [5:0] lambda2;
    reg [5:0] lambda1_inverse;
    reg [5:0] s1_hold;
    reg [5:0] s2_hold;
    reg       key_two;
    reg       key_single_ok;
    reg       key_clean;

    always @(posedge clk) begin
        if (enable && b1_active) begin
            lambda0         <= lambda0_next;
            lambda1         <= lambda1_next;
            lambda2         <= lambda2_next;
            lambda1_inverse <= INVERSE[6 * lambda1_next +: 6];
            s1_hold         <= syndrome[1];
            s2_hold         <= syndrome[2];
            key_two         <= two;
            key_single_ok   <= ~|num1;
            key_clean       <= ~|{syndrome[1], syndrome[2], syndrome[3], syndrome[4]};
        end
    end

    // Stage B2: Forney values e(X) = w0 + w1 X^-1

    // With u = l0 / l1 this reduces to w0 = S1 u and w1 = S2 u + S1 in both cases
    wire [5:0] ratio = gf_mul(lambda0, lambda1_inverse);
    wire [5:0] w0    = gf_mul(s1_hold, ratio);
    wire [5:0] w1    = gf_mul(s2_hold, ratio) ^ s1_hold;

    // Stage C: Chien search, line symbols 7c to 7c + 6 in cycle c

    // Registers hold the terms at degree 41 - 7c, so the start values carry alpha^-41
    reg [5:0] chien0;
    reg [5:0] chien1;
    reg [5:0] chien2;
    reg [5:0] value0;
    reg [5:0] value1;
    reg       chien_two;
    reg       chien_single_ok;
    reg       chien_clean;
    reg [1:0] roots;

    reg [6:0]  root_flag;
    reg [41:0] error_bus;
    integer p;
    always @* begin
        for (p = 0; p < 7; p = p + 1) begin
            root_flag[p] = ~|(chien0 ^ gf_mul(chien1, gf_pow(p)) ^ gf_mul(chien2, gf_pow(2 * p)));
            error_bus[41 - 6 * p -: 6] = root_flag[p]
                ? value0 ^ gf_mul(value1, gf_pow(p)) : 6'd0;
        end
    end

    wire [1:0] roots_next = add_saturated(roots, root_flag);

    always @(posedge clk) begin
        if (enable) begin
            if (b2_active) begin
                chien0          <= lambda0;
                chien1          <= gf_mul(lambda1, gf_pow(63 - 41));
                chien2          <= gf_mul(lambda2, gf_pow(126 - 82));
                value0          <= w0;
                value1          <= gf_mul(w1, gf_pow(63 - 41));
                chien_two       <= key_two;
                chien_single_ok <= key_single_ok;
                chien_clean     <= key_clean;
                roots           <= 2'd0;
            end else if (c_active) begin
                chien1 <= gf_mul(chien1, gf_pow(7));
                chien2 <= gf_mul(chien2, gf_pow(14));
                value1 <= gf_mul(value1, gf_pow(7));
                roots  <= roots_next;
            end
        end
    end

    // Corrected data symbols 0 to 37, descrambled on the way
    integer d;
    always @(posedge clk) begin
        if (enable && c_active) begin
            for (d = 0; d < 38; d = d + 1)
                if ({29'd0, c_group} == d / 7)
                    data[227 - 6 * d -: 6] <= held[227 - 6 * d -: 6]
                                            ^ CODE_MASK[251 - 6 * d -: 6]
                                            ^ error_bus[41 - 6 * (d % 7) -: 6];
        end
    end

    // Outcome

    wire accept_clean  = chien_clean;
    wire accept_two    = !chien_clean && chien_two && roots_next == 2'd2;
    wire accept_single = !chien_clean && !chien_two && chien_single_ok && roots_next == 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done      <= 1'b0;
            failed    <= 1'b0;
            corrected <= 2'd0;
        end else if (enable) begin
            done <= c_last && !cancel;
            if (c_last) begin
                failed    <= !(accept_clean || accept_two || accept_single);
                corrected <= accept_two ? 2'd2 : accept_single ? 2'd1 : 2'd0;
            end
        end
    end

endmodule

`default_nettype wire
