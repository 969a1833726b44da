# Bad input for check_macros.py: one bank macro inside the keep-out, two overlapping.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rut ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250236 139050 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4594 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 137700 N DO 4594 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - g_bank[0].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 96228 104232 ) FS ;
    - g_bank[1].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 104588 104232 ) S ;
    - g_bank[2].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 126954 104232 ) FS ;
    - g_bank[3].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 130000 104232 ) S ;
    - g_bank[4].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 157680 104232 ) FS ;
    - g_bank[5].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 166040 104232 ) S ;
    - g_bank[6].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 188406 104232 ) FS ;
    - g_bank[7].u_bank.u_ram.u_macro fakeregfile_128x64 + FIXED ( 225000 104232 ) S ;
    - u_links.u_ram.u_macro fakeram7_2048x39 + FIXED ( 82512 1080 ) FE ;
END COMPONENTS
END DESIGN
