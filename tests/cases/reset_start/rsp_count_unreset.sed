# target: vmw_rsp.sv
# Bad case for the random-start reset runs: the response FIFO's count loses
# its reset, so a random start leaves words in it that were never written.
/^      count     <= '0;$/d
