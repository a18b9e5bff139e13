# Turns the first NOR2 of the AXI target into an OR2, so the equivalence job must fail
0,/NOR2x1_ASAP7_75t_R \\u_axi\./s//OR2x2_ASAP7_75t_R \\u_axi./
