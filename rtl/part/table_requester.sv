// Table port requester

module table_requester #(
    parameter int CLIENTS = 20,
    parameter int ADDR_WIDTH = 9,
    parameter int DATA_WIDTH = 32
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic [CLIENTS-1:0]               client_req,
    input  logic [CLIENTS*ADDR_WIDTH-1:0]    client_addr,
    output logic [CLIENTS-1:0]               client_grant,
    output logic [CLIENTS-1:0]               client_rvalid,
    output logic [DATA_WIDTH-1:0]            client_rdata,
    output logic                             port_req,
    output logic [ADDR_WIDTH-1:0]            port_addr,
    input  logic                             port_rvalid,
    input  logic [DATA_WIDTH-1:0]            port_rdata
);

    logic                  busy;
    logic [CLIENTS-1:0]    owner;
    logic [CLIENTS-1:0]    winner;
    logic [CLIENTS-1:0]    after_owner;
    logic [CLIENTS-1:0]    after_winner;
    logic [CLIENTS-1:0]    upper_req;
    logic [CLIENTS-1:0]    upper_first;
    logic [CLIENTS-1:0]    any_first;
    logic [CLIENTS-1:0]    pick;
    logic [CLIENTS-1:0]    offer;
    logic [CLIENTS-1:0]    return_owner;
    logic                  can_launch;
    logic                  launch;
    logic [ADDR_WIDTH-1:0] winner_addr;

    // Mark the clients after the chosen one, kept as the priority at its launch
    always_comb begin
        logic seen_winner;
        seen_winner = 1'b0;
        for (int i = 0; i < CLIENTS; i++) begin
            after_winner[i] = seen_winner;
            seen_winner = seen_winner || winner[i];
        end
    end

    // Pick the first requester after the owner, else the first requester
    assign upper_req = client_req & after_owner;

    always_comb begin
        logic seen_upper;
        logic seen_any;
        seen_upper = 1'b0;
        seen_any = 1'b0;
        for (int i = 0; i < CLIENTS; i++) begin
            upper_first[i] = upper_req[i] && !seen_upper;
            any_first[i] = client_req[i] && !seen_any;
            seen_upper = seen_upper || upper_req[i];
            seen_any = seen_any || client_req[i];
        end
    end

    assign pick = (|upper_req) ? upper_first : any_first;

    // The choice is registered ahead of the launch to keep the arbiter off the port path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            winner <= '0;
        end else begin
            winner <= pick;
        end
    end

    // Grant the chosen client when the port is free or its response arrives
    // The response pin is used before its register, so that the next request
    // leaves on the edge that captures the word, as the read pipeline counts.
    assign offer = winner & client_req;
    assign can_launch = !busy || port_rvalid;
    assign client_grant = can_launch ? offer : '0;
    assign launch = can_launch && (|offer);

    always_comb begin
        winner_addr = '0;
        for (int i = 0; i < CLIENTS; i++) begin
            winner_addr = winner_addr | (client_addr[i*ADDR_WIDTH +: ADDR_WIDTH] & {ADDR_WIDTH{winner[i]}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            owner <= '0;
            after_owner <= '0;
            port_req <= 1'b0;
            port_addr <= '0;
            return_owner <= '0;
        end else begin
            return_owner <= (busy && port_rvalid) ? owner : '0;
            port_req <= launch;
            if (launch) begin
                busy <= 1'b1;
                owner <= client_grant;
                after_owner <= after_winner;
                port_addr <= winner_addr;
            end else if (port_rvalid) begin
                busy <= 1'b0;
            end
        end
    end

    // Return the word to the client that asked, kept apart from the owner of
    // a request launched on the same edge
    assign client_rvalid = return_owner;
    assign client_rdata = port_rdata;

endmodule
