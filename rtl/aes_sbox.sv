// AES S-box computed in the tower field GF(((2^2)^2)^2) via GF(2^4)[y]/(y^2 + y + 8).
module aes_sbox (
    input  logic [7:0] value,
    output logic [7:0] result
);

    // Rows of the basis change into GF(2^4)[y], GF(2^4) being GF(2)[x]/(x^4 + x + 1).
    // Generator 0x20 of the tower field is mapped to x of the AES field.
    localparam logic [7:0] MAP_ROW [8] = '{
        8'b10100001,
        8'b00000100,
        8'b11111100,
        8'b00011000,
        8'b01110000,
        8'b11010010,
        8'b10101100,
        8'b10100000
    };

    // Rows of the inverse basis change merged with the linear part of the affine map.
    localparam logic [7:0] OUT_ROW [8] = '{
        8'b01000101,
        8'b00111111,
        8'b01101001,
        8'b00100101,
        8'b00111011,
        8'b11101110,
        8'b11010000,
        8'b00000110
    };

    localparam logic [7:0] AFFINE_CONSTANT = 8'h63;

    // GF(2^4) ARITHMETIC
    function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
        logic [6:0] product;
        product = 7'd0;
        for (int i = 0; i < 4; i++) begin
            if (b[i]) begin
                product = product ^ (7'(a) << i);
            end
        end
        product[3] = product[3] ^ product[6];
        product[2] = product[2] ^ product[6] ^ product[5];
        product[1] = product[1] ^ product[5] ^ product[4];
        product[0] = product[0] ^ product[4];
        return product[3:0];
    endfunction

    function automatic logic [3:0] gf16_square_scaled(input logic [3:0] a);
        return gf16_multiply(gf16_multiply(a, a), 4'h8);
    endfunction

    function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
        case (a)
            4'h0: return 4'h0;
            4'h1: return 4'h1;
            4'h2: return 4'h9;
            4'h3: return 4'he;
            4'h4: return 4'hd;
            4'h5: return 4'hb;
            4'h6: return 4'h7;
            4'h7: return 4'h6;
            4'h8: return 4'hf;
            4'h9: return 4'h2;
            4'ha: return 4'hc;
            4'hb: return 4'h5;
            4'hc: return 4'ha;
            4'hd: return 4'h4;
            4'he: return 4'h3;
            default: return 4'h8;
        endcase
    endfunction

    logic [7:0] mapped;
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    logic [7:0] inverse;

    // BASIS CHANGE IN
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            mapped[i] = ^(value & MAP_ROW[i]);
        end
    end

    assign high = mapped[7:4];
    assign low = mapped[3:0];

    // INVERSION
    assign norm = gf16_square_scaled(high) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low);
    assign norm_inverse = gf16_inverse(norm);
    assign inverse[7:4] = gf16_multiply(high, norm_inverse);
    assign inverse[3:0] = gf16_multiply(high ^ low, norm_inverse);

    // BASIS CHANGE OUT AND AFFINE MAP
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            result[i] = (^(inverse & OUT_ROW[i])) ^ AFFINE_CONSTANT[i];
        end
    end

endmodule
