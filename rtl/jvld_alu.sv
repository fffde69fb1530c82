module jvld_alu (
    input  logic [3:0]  func,
    input  logic [31:0] opa,
    input  logic [31:0] opb,
    input  logic [7:0]  offset,
    output logic [31:0] result,
    output logic        equal,
    output logic        less,
    output logic [7:0]  address
);

    localparam logic [3:0] FUNC_ADD = 4'h1;
    localparam logic [3:0] FUNC_SUB = 4'h2;
    localparam logic [3:0] FUNC_AND = 4'h3;
    localparam logic [3:0] FUNC_OR = 4'h4;
    localparam logic [3:0] FUNC_XOR = 4'h5;
    localparam logic [3:0] FUNC_SLL = 4'h6;
    localparam logic [3:0] FUNC_SRL = 4'h7;
    localparam logic [3:0] FUNC_SRA = 4'h8;
    localparam logic [3:0] FUNC_SLT = 4'h9;
    localparam logic [3:0] FUNC_SLTU = 4'hA;
    localparam logic [3:0] FUNC_MIN = 4'hB;
    localparam logic [3:0] FUNC_MAX = 4'hC;
    localparam logic [3:0] FUNC_CLIP = 4'hD;
    localparam logic [3:0] FUNC_ABS = 4'hE;
    localparam logic [3:0] FUNC_SEQ = 4'hF;

    logic [31:0] sum;
    logic [31:0] difference;
    logic [31:0] negated;
    logic        less_unsigned;
    logic        greater;
    logic [31:0] clipped;

    // adders and compare
    assign sum = opa + opb;
    assign difference = opa - opb;
    assign negated = 32'd0 - opa;

    assign equal = (opa == opb);
    assign less_unsigned = (opa < opb);
    assign less = ($signed(opa) < $signed(opb));
    assign greater = ~less & ~equal;

    always_comb begin
        if (opa[31]) begin
            clipped = 32'd0;
        end else if (greater) begin
            clipped = opb;
        end else begin
            clipped = opa;
        end
    end

    // result select
    always_comb begin
        case (func)
            FUNC_ADD:  result = sum;
            FUNC_SUB:  result = difference;
            FUNC_AND:  result = opa & opb;
            FUNC_OR:   result = opa | opb;
            FUNC_XOR:  result = opa ^ opb;
            FUNC_SLL:  result = opa << opb[4:0];
            FUNC_SRL:  result = opa >> opb[4:0];
            FUNC_SRA:  result = $signed(opa) >>> opb[4:0];
            FUNC_SLT:  result = {31'd0, less};
            FUNC_SLTU: result = {31'd0, less_unsigned};
            FUNC_MIN:  result = less ? opa : opb;
            FUNC_MAX:  result = less ? opb : opa;
            FUNC_CLIP: result = clipped;
            FUNC_ABS:  result = opa[31] ? negated : opa;
            FUNC_SEQ:  result = {31'd0, equal};
            default:   result = 32'd0;
        endcase
    end

    // load and store address
    assign address = opa[7:0] + offset;

endmodule
