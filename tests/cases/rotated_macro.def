VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN window_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 77328 104760 ) ;
COMPONENTS 4 ;
- u_pipe0.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 1620 69552 ) FN ;
- u_pipe1.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 1620 40000 ) W ;
- u_pipe2.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 66888 69552 ) N ;
- u_pipe3.u_regfile.u_macro fakeregfile_128x64 + FIXED ( 66888 33792 ) N ;
END COMPONENTS
END DESIGN
