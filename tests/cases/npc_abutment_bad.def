# and2_0 abutting o21ai_0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN npc_abutment_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 5440 ) ;
COMPONENTS 3 ;
    - left_cell sky130_fd_sc_hd__o21ai_0 + PLACED ( 920 0 ) N ;
    - right_cell sky130_fd_sc_hd__and2_0 + PLACED ( 2760 0 ) N ;
    - lone_cell sky130_fd_sc_hd__and2_0 + PLACED ( 1840 2720 ) FS ;
END COMPONENTS
END DESIGN
