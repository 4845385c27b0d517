VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 964440 482220 ) ;
COMPONENTS 16 ;
    - g_bank\[0\].u_bank.u_sram_high.u_ram fakeram_256x128 + FIXED ( 66960 198720 ) FN ;
    - g_bank\[0\].u_bank.u_sram_low.u_ram fakeram_256x128 + FIXED ( 97632 198720 ) N ;
    - g_bank\[1\].u_bank.u_sram_high.u_ram fakeram_256x128 + FIXED ( 165888 198720 ) FN ;
    - g_bank\[1\].u_bank.u_sram_low.u_ram fakeram_256x128 + FIXED ( 196560 198720 ) N ;
    - g_bank\[2\].u_bank.u_sram_high.u_ram fakeram_256x128 + FIXED ( 264816 198720 ) FN ;
    - g_bank\[2\].u_bank.u_sram_low.u_ram fakeram_256x128 + FIXED ( 295488 198720 ) N ;
    - g_bank\[3\].u_bank.u_sram_high.u_ram fakeram_256x128 + FIXED ( 364176 198720 ) FN ;
    - g_bank\[3\].u_bank.u_sram_low.u_ram fakeram_256x128 + FIXED ( 394848 198720 ) N ;
    - g_bank\[4\].u_bank.u_sram_high.u_ram fakeram_256x128 + FIXED ( 557712 198720 ) FN ;
    - g_bank\[4\].u_bank.u_sram_low.u_ram fakeram_256x128 + FIXED ( 588384 198720 ) N ;
    - g_bank\[5\].u_bank.u_sram_high.u_ram fakeram_256x128 + FIXED ( 665712 198720 ) FN ;
    - g_bank\[5\].u_bank.u_sram_low.u_ram fakeram_256x128 + FIXED ( 696384 198720 ) N ;
    - g_bank\[6\].u_bank.u_sram_high.u_ram fakeram_256x128 + FIXED ( 773712 198720 ) FN ;
    - g_bank\[6\].u_bank.u_sram_low.u_ram fakeram_256x128 + FIXED ( 804384 198720 ) N ;
    - g_bank\[7\].u_bank.u_sram_high.u_ram fakeram_256x128 + FIXED ( 881712 198720 ) FN ;
    - g_bank\[7\].u_bank.u_sram_low.u_ram fakeram_256x128 + FIXED ( 912384 198720 ) N ;
END COMPONENTS
END DESIGN
