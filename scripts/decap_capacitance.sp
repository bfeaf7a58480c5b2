Decoupling capacitance of the kit's decap cells
* ============================================================================
* decap_capacitance.sp : VDD to VSS capacitance of the decap cells
* ============================================================================

* Typical models, 1.2 V across each cell, a 1 MHz AC source on VDD. The
* capacitance is the imaginary part of the source current over 2 pi f.
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

vdd8 vdd8 0 dc 1.2 ac 1
x8   vdd8 0 sg13g2_decap_8
vdd4 vdd4 0 dc 1.2 ac 1
x4   vdd4 0 sg13g2_decap_4

.control
ac lin 1 1meg 1meg
let decap_8_farad = -imag(i(vdd8)) / (2 * pi * 1e6)
let decap_4_farad = -imag(i(vdd4)) / (2 * pi * 1e6)
print decap_8_farad decap_4_farad
.endc
.end
