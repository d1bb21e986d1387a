set platform_lef $platform/lef
set platform_lib $platform/lib/NLDM

read_lef $platform_lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_lef/fakeram_256x64.lef
read_lef $platform_lef/fakeram7_128x64.lef

foreach vt {R L SL} {
  read_liberty $platform_lib/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $platform_lib/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform_lib/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform_lib/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $platform_lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform_lib/fakeram_256x64.lib
read_liberty $platform_lib/fakeram7_128x64.lib
