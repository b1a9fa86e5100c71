run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,flops,buffers,record
bank-synth-1,hfc_bank,synthesis,-22.6,,,,,8395,19344,4309,12,hfc_bank_synthesis.rst
bank-place-1,hfc_bank,detailed placement,74.5,0.0,-10.6,0.100,,9023,,,,placement.rst
top-synth-1,himachal_fc,synthesis,-118.2,-37819.5,,,,8354,58685,11353,183,himachal_fc_synthesis.rst
top-place-0,himachal_fc,detailed placement,-156.3,,-4.2,0.198,,135459,,,,placement.rst
top-place-1,himachal_fc,detailed placement,-12.7,-101.2,11.7,0.099,,141765,,,,placement.rst
bank-synth-2,hfc_bank,synthesis,-44.2,-304.8,,,,8495,20071,4452,12,hfc_bank_synthesis.rst
bank-place-2,hfc_bank,detailed placement,86.0,0.0,-10.6,0.099,,9168,,,,placement.rst
top-place-2,himachal_fc,detailed placement,-44.8,-13534.8,3.9,,,,,,,placement.rst
top-synth-3,himachal_fc,synthesis,-149.3,,,,,9550,67461,12715,,himachal_fc_scan_chains.rst
top-place-3,himachal_fc,global placement (scan stitch stopped),,,,,,,,,,himachal_fc_scan_chains.rst
