# Routed DEF and netlist of each level of release 1.0 (6f5b0ff), as make signoff from a fresh clone built them (runs/fresh_clone.rst)
293ca3933a5ab0a18fee5750654a72262199ac049d35a022ebcbd70462193d5d  hqs_slice/6_final.def
e22ba86833588c83c1dfd73e2956b2c56a5c3969a6e5ccece4f536f327095d77  hqs_slice/6_final.v
05b575d45f9546ce3b77cbb2b801f38103b6fbf569faa6024d143b20533d94ec  hqs_mcast/6_final.def
e733b0831baa630ac483bc77eef9d661666dad304478de55ba15cd89689cd14d  hqs_mcast/6_final.v
56a94da06c77b99fca8e715080cdf25dd8510ca1766806b1da751a928661fa7a  hqs_top/6_final.def
b3effb9a31620d42cef3f31ba901926d71f6bbe74464722154057a2f13161837  hqs_top/6_final.v
