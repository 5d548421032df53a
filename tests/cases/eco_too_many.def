# Bad ECO layout for the change count, a test input: one flop resized and a buffer added, 2 of 25 standard cells (8%)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 31 ;
    - u_core.acc\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_core.acc\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - u_core.acc\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_core.acc\[3\]$_DFF_P_ SDFHx2_ASAP7_75t_L
      + SOURCE NETLIST
      + PLACED ( 2700 1080 ) N
      + PROPERTY weight_class "spine side" ;
    - u_core.acc\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_core.acc\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3780 1080 ) N ;
    - u_core.acc\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_core.acc\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 1080 ) N ;
    - _000_ NAND2xp5_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - _001_ NOR2xp33_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - _002_ INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - _003_ OAI22xp5_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - _004_ AOI21xp5_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - _005_ XNOR2xp5_ASAP7_75t_L + PLACED ( 2700 1350 ) FS ;
    - _006_ BUFx2_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
    - _007_ FAx1_ASAP7_75t_L + PLACED ( 3780 1350 ) FS ;
    - _008_ NAND3xp33_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
    - _009_ AO21x1_ASAP7_75t_L + PLACED ( 4860 1350 ) FS ;
    - _010_ OR2x2_ASAP7_75t_L + PLACED ( 5400 1350 ) FS ;
    - _011_ HB1xp67_ASAP7_75t_L + PLACED ( 5940 1350 ) FS ;
    - _012_ INVx2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - _013_ NOR3xp33_ASAP7_75t_L + PLACED ( 1620 1620 ) N ;
    - _014_ MAJIxp5_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - _015_ TIELOx1_ASAP7_75t_L + PLACED ( 2700 1620 ) N ;
    - _016_ ICGx1_ASAP7_75t_L + PLACED ( 3240 1620 ) N ;
    - eco_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 3780 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 1350 ) FS ;
    - FILLER_0_1 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 6480 1080 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 6480 1350 ) FS ;
    - u_history0.u_macro fakeram_256x128 + FIXED ( 20000 5000 ) MY + HALO 1000 1000 1000 1000 ;
END COMPONENTS
END DESIGN
