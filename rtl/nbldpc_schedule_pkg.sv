// ==============================================================
// nbldpc_schedule_pkg.sv   variable-phase schedule and edge routing
// ==============================================================

package nbldpc_schedule_pkg;

    import nbldpc_code_pkg::*;

    // --------------------------------------------------------------
    // Variable-phase item
    // --------------------------------------------------------------

    // One cycle of the variable phase handles variables 64*pair + index
    // (even column) and 64*pair + 32 + index (odd column).
    typedef struct packed {
        logic       valid;
        logic [1:0] pair;
        logic [4:0] index;
    } schedule_item_t;

    // --------------------------------------------------------------
    // Edge routing
    // --------------------------------------------------------------

    // Ports of the variable-node unit: 0 and 1 are the even column's
    // edges in its lower and upper block row, 2 and 3 the odd column's.
    function automatic logic [1:0] port_of_slice(
        input logic [1:0] slice,
        input logic [1:0] pair
    );
        logic [1:0] port;

        port = '0;
        for (int side = 0; side < 2; side++) begin
            for (int row = 0; row < 2; row++) begin
                if (COLUMN_ROW[2 * int'(pair) + side][row] == slice) begin
                    port = 2'(2 * side + row);
                end
            end
        end

        return port;
    endfunction

    function automatic logic [1:0] slice_of_port(
        input logic [1:0] port,
        input logic [1:0] pair
    );
        return COLUMN_ROW[2 * int'(pair) + int'(port[1])][port[0]];
    endfunction

    // Edge address 4*i + pos in the slice's edge store, where local
    // check i = (index - shift) mod 32.
    function automatic logic [6:0] edge_address(
        input logic [1:0] slice,
        input logic [1:0] pair,
        input logic [4:0] index
    );
        logic [1:0] position;
        logic [4:0] check;

        position = '0;
        for (int side = 0; side < 2; side++) begin
            for (int row = 0; row < 2; row++) begin
                if (COLUMN_ROW[2 * int'(pair) + side][row] == slice) begin
                    position = COLUMN_POS[2 * int'(pair) + side][row];
                end
            end
        end
        check = index - POS_SHIFT[slice][position];

        return {check, position};
    endfunction

    // coefficient of an edge in the slice's block row
    function automatic logic [3:0] edge_coefficient(
        input logic [1:0] slice,
        input logic [6:0] address
    );
        return EDGE_COEF[slice][address];
    endfunction

endpackage
