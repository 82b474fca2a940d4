// SLVT fixture: the top around four partitions

module tracker_top (a, y);
 input a;
 output y;
 wire n0, n1, n2, n3;

 tracker_part u_part0 (.a(a), .y(n0));
 tracker_part u_part1 (.a(n0), .y(n1));
 tracker_part u_part2 (.a(n1), .y(n2));
 tracker_part u_part3 (.a(n2), .y(n3));
 BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(y));
endmodule
