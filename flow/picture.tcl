read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)
save_image -resolution 0.5 $::env(PICTURE_PNG)
