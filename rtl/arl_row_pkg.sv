// Aggregate table row and the wrapping time compares
package arl_row_pkg;

    typedef struct packed {
        logic [6:0]  tat_fraction;
        logic        in_heap;
        logic        be_backlogged;
        logic [13:0] be_length;
        logic [21:0] be_vt;
        logic        ll_backlogged;
        logic [13:0] ll_length;
        logic [21:0] ll_vt;
        logic [3:0]  be_shift;
        logic [3:0]  ll_shift;
        logic [15:0] increment;
        logic [21:0] tat;
    } row_t;

    // a is not ahead of b when (a - b) mod 2^22 is 0 or at least 2^21
    function automatic logic not_ahead(input logic [21:0] a, input logic [21:0] b);
        return (a == b) | (22'(a - b) >= 22'h200000);
    endfunction

    function automatic logic ahead(input logic [21:0] a, input logic [21:0] b);
        return ~not_ahead(a, b);
    endfunction

    // entry order: earlier key first, lower aggregate on equal keys
    function automatic logic precedes(input logic [31:0] a, input logic [31:0] b);
        return (22'(a[31:10] - b[31:10]) >= 22'h200000) | ((a[31:10] == b[31:10]) & (a[9:0] < b[9:0]));
    endfunction

endpackage
