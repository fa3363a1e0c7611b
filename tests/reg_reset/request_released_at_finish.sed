s/^\(  logic request_released; \/\/ reg_req seen low since\) the port last took a request$/\1 the last reg_ack/

/^      ack_low_before <= 1'b0;$/a\
      request_released <= 1'b1;

/^        request_level <= accept;$/{
n
a\
\
      if (finish) begin\
        request_released <= 1'b0;\
      end else if (!reg_req) begin\
        request_released <= 1'b1;\
      end
}

/^  \/\/ Outside the reset, so that/,/^$/d
