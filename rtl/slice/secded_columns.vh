// Check matrix columns h(0) to h(63) of the buffer SECDED code, h(i) in bits 8i + 7 to 8i
function [511:0] secded_columns;
    input unused;
    integer value;
    integer bit_index;
    integer weight;
    integer column;
    begin
        secded_columns = 512'd0;
        column = 0;

        // Weight-three values for data bits 0 to 55
        for (value = 0; value < 256; value = value + 1) begin
            weight = 0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                weight = weight + ((value >> bit_index) & 1);
            if (weight == 3) begin
                secded_columns[8*column +: 8] = value[7:0];
                column = column + 1;
            end
        end

        // First eight weight-five values for data bits 56 to 63
        for (value = 0; value < 256; value = value + 1) begin
            weight = 0;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                weight = weight + ((value >> bit_index) & 1);
            if (weight == 5 && column < 64) begin
                secded_columns[8*column +: 8] = value[7:0];
                column = column + 1;
            end
        end

    end
endfunction
