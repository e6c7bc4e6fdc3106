grade,view,mode,check,class,x1_ps,bound_ps,shift_ps,ends,listed_ps,verdict
1125,osb_slice,func,setup,inside,262.7,79.9,-182.8,0,,pass
1125,osb_slice,func,setup,inputs,144.1,76.4,-67.7,0,,pass
1125,osb_slice,func,setup,outputs,70.7,20.3,-50.4,0,,pass
1125,osb_slice,func,setup,sram,187.7,133.9,-53.8,0,,pass
1125,osb_slice,func,setup,clock_gating,157.7,107.6,-50.1,0,,pass
1125,osb_slice,func,hold,inside,10.1,-9.1,-19.2,4,,miss
1125,osb_slice,func,hold,inputs,7.5,-9.8,-17.3,234,,miss
1125,osb_slice,func,hold,outputs,17.7,9.0,-8.7,0,,pass
1125,osb_slice,func,hold,sram,10.4,-11.9,-22.3,44,,miss
1125,osb_slice,func,hold,clock_gating,99.0,79.2,-19.8,0,,pass
1125,osb_slice,shift,setup,inside,9373.7,9190.9,-182.8,0,,pass
1125,osb_slice,shift,setup,inputs,9255.1,9187.4,-67.7,0,,pass
1125,osb_slice,shift,setup,outputs,9181.7,9131.3,-50.4,0,,pass
1125,osb_slice,shift,setup,sram,9298.7,9244.9,-53.8,0,,pass
1125,osb_slice,shift,setup,clock_gating,9268.7,9218.6,-50.1,0,,pass
1125,osb_slice,shift,hold,inside,10.1,-9.1,-19.2,4,,miss
1125,osb_slice,shift,hold,inputs,7.5,-9.8,-17.3,234,,miss
1125,osb_slice,shift,hold,outputs,17.7,9.0,-8.7,0,,pass
1125,osb_slice,shift,hold,sram,10.4,-11.9,-22.3,44,,miss
1125,osb_slice,shift,hold,clock_gating,99.0,79.2,-19.8,0,,pass
1125,osb_xbar,func,setup,inside,367.0,333.8,-33.2,0,,pass
1125,osb_xbar,func,setup,inputs,161.6,89.8,-71.8,0,,pass
1125,osb_xbar,func,setup,outputs,118.5,94.3,-24.2,0,,pass
1125,osb_xbar,func,setup,clock_gating,240.1,229.2,-10.9,0,,pass
1125,osb_xbar,func,hold,inside,10.1,0.5,-9.6,0,,pass
1125,osb_xbar,func,hold,inputs,9.9,-3.8,-13.7,2,,miss
1125,osb_xbar,func,hold,outputs,17.2,9.5,-7.7,0,,pass
1125,osb_xbar,func,hold,clock_gating,115.3,110.0,-5.3,0,,pass
1125,osb_xbar,shift,setup,inside,9478.0,9444.8,-33.2,0,,pass
1125,osb_xbar,shift,setup,inputs,9272.6,9200.8,-71.8,0,,pass
1125,osb_xbar,shift,setup,outputs,9229.5,9205.3,-24.2,0,,pass
1125,osb_xbar,shift,setup,clock_gating,9351.1,9340.2,-10.9,0,,pass
1125,osb_xbar,shift,hold,inside,10.1,0.5,-9.6,0,,pass
1125,osb_xbar,shift,hold,inputs,9.9,-3.8,-13.7,2,,miss
1125,osb_xbar,shift,hold,outputs,17.2,9.5,-7.7,0,,pass
1125,osb_xbar,shift,hold,clock_gating,115.3,110.0,-5.3,0,,pass
1125,osb_top,func,setup,inside_top,208.5,176.8,-31.7,0,,pass
1125,osb_top,func,setup,inputs,100.7,72.8,-27.9,0,,pass
1125,osb_top,func,setup,outputs,147.6,113.1,-34.5,0,,pass
1125,osb_top,func,setup,into_partitions,107.3,50.3,-57.0,0,,pass
1125,osb_top,func,setup,out_of_partitions,181.3,160.9,-20.4,0,,pass
1125,osb_top,func,setup,between_partitions,441.6,401.2,-40.4,0,,pass
1125,osb_top,func,setup,clock_gating,110.0,83.8,-26.2,0,,pass
1125,osb_top,func,hold,inside_top,10.4,7.2,-3.2,0,,pass
1125,osb_top,func,hold,inputs,10.5,-6.1,-16.6,19,,miss
1125,osb_top,func,hold,outputs,44.1,44.1,0.0,0,,pass
1125,osb_top,func,hold,into_partitions,18.3,11.0,-7.3,0,,pass
1125,osb_top,func,hold,out_of_partitions,35.1,28.6,-6.5,0,,pass
1125,osb_top,func,hold,between_partitions,60.6,50.8,-9.8,0,,pass
1125,osb_top,func,hold,clock_gating,80.5,76.1,-4.4,0,,pass
1125,osb_top,shift,setup,inside_top,534.3,529.3,-5.0,0,,pass
1125,osb_top,shift,setup,inputs,873.5,872.1,-1.4,0,,pass
1125,osb_top,shift,setup,outputs,8996.8,8995.7,-1.1,0,,pass
1125,osb_top,shift,setup,into_partitions,9218.3,9161.3,-57.0,0,,pass
1125,osb_top,shift,setup,out_of_partitions,9292.3,9271.9,-20.4,0,,pass
1125,osb_top,shift,setup,between_partitions,9552.6,9512.2,-40.4,0,,pass
1125,osb_top,shift,setup,clock_gating,9221.0,9194.8,-26.2,0,,pass
1125,osb_top,shift,hold,inside_top,10.4,7.2,-3.2,0,,pass
1125,osb_top,shift,hold,inputs,10.5,-6.1,-16.6,19,,miss
1125,osb_top,shift,hold,outputs,44.1,44.1,0.0,0,,pass
1125,osb_top,shift,hold,into_partitions,18.3,11.0,-7.3,0,,pass
1125,osb_top,shift,hold,out_of_partitions,35.1,28.6,-6.5,0,,pass
1125,osb_top,shift,hold,between_partitions,60.6,50.8,-9.8,0,,pass
1125,osb_top,shift,hold,clock_gating,80.5,76.1,-4.4,0,,pass
1125,flat,func,setup,inside_top,208.5,176.8,-31.7,0,,pass
1125,flat,func,setup,inputs,99.3,66.8,-32.5,0,,pass
1125,flat,func,setup,outputs,136.9,76.1,-60.8,0,,pass
1125,flat,func,setup,into_partitions,116.6,-3.3,-119.9,2,,miss
1125,flat,func,setup,out_of_partitions,179.8,103.1,-76.7,0,,pass
1125,flat,func,setup,between_partitions,442.3,338.2,-104.1,0,,pass
1125,flat,func,setup,inside_slices,262.7,79.9,-182.8,0,,pass
1125,flat,func,setup,inside_crossbar,367.1,333.8,-33.3,0,,pass
1125,flat,func,setup,sram,187.7,133.9,-53.8,0,,pass
1125,flat,func,setup,clock_gating,107.2,12.3,-94.9,0,,pass
1125,flat,func,hold,inside_top,10.4,7.2,-3.2,0,,pass
1125,flat,func,hold,inputs,8.5,-13.4,-21.9,315,,miss
1125,flat,func,hold,outputs,40.9,21.9,-19.0,0,,pass
1125,flat,func,hold,into_partitions,18.4,1.9,-16.5,0,,pass
1125,flat,func,hold,out_of_partitions,33.3,15.3,-18.0,0,,pass
1125,flat,func,hold,between_partitions,60.9,34.9,-26.0,0,,pass
1125,flat,func,hold,inside_slices,10.1,-9.1,-19.2,16,,miss
1125,flat,func,hold,inside_crossbar,10.1,0.5,-9.6,0,,pass
1125,flat,func,hold,sram,10.4,-11.9,-22.3,176,,miss
1125,flat,func,hold,clock_gating,80.5,68.7,-11.8,0,,pass
1125,flat,shift,setup,inside_top,534.3,529.3,-5.0,0,,pass
1125,flat,shift,setup,inputs,873.5,872.1,-1.4,0,,pass
1125,flat,shift,setup,outputs,8996.8,8995.7,-1.1,0,,pass
1125,flat,shift,setup,into_partitions,9227.6,9107.7,-119.9,0,,pass
1125,flat,shift,setup,out_of_partitions,9290.8,9214.1,-76.7,0,,pass
1125,flat,shift,setup,between_partitions,9553.3,9449.2,-104.1,0,,pass
1125,flat,shift,setup,inside_slices,9373.7,9190.9,-182.8,0,,pass
1125,flat,shift,setup,inside_crossbar,9478.1,9444.8,-33.3,0,,pass
1125,flat,shift,setup,sram,9298.7,9244.9,-53.8,0,,pass
1125,flat,shift,setup,clock_gating,9218.2,9123.3,-94.9,0,,pass
1125,flat,shift,hold,inside_top,10.4,7.2,-3.2,0,,pass
1125,flat,shift,hold,inputs,8.5,-13.4,-21.9,315,,miss
1125,flat,shift,hold,outputs,40.9,21.9,-19.0,0,,pass
1125,flat,shift,hold,into_partitions,18.4,1.9,-16.5,0,,pass
1125,flat,shift,hold,out_of_partitions,33.3,15.3,-18.0,0,,pass
1125,flat,shift,hold,between_partitions,60.9,34.9,-26.0,0,,pass
1125,flat,shift,hold,inside_slices,10.1,-9.1,-19.2,16,,miss
1125,flat,shift,hold,inside_crossbar,10.1,0.5,-9.6,0,,pass
1125,flat,shift,hold,sram,10.4,-11.9,-22.3,176,,miss
1125,flat,shift,hold,clock_gating,80.5,68.7,-11.8,0,,pass
1250,osb_slice,func,setup,inside,173.7,-9.1,-182.8,1,,miss
1250,osb_slice,func,setup,inputs,144.1,76.4,-67.7,0,,pass
1250,osb_slice,func,setup,outputs,70.7,20.3,-50.4,0,,pass
1250,osb_slice,func,setup,sram,98.7,44.9,-53.8,0,,pass
1250,osb_slice,func,setup,clock_gating,157.7,107.6,-50.1,0,,pass
1250,osb_slice,func,hold,inside,10.1,-9.1,-19.2,4,,miss
1250,osb_slice,func,hold,inputs,7.5,-9.8,-17.3,234,,miss
1250,osb_slice,func,hold,outputs,17.7,9.0,-8.7,0,,pass
1250,osb_slice,func,hold,sram,10.4,-11.9,-22.3,44,,miss
1250,osb_slice,func,hold,clock_gating,99.0,79.2,-19.8,0,,pass
1250,osb_slice,shift,setup,inside,9373.7,9190.9,-182.8,0,,pass
1250,osb_slice,shift,setup,inputs,9344.1,9276.4,-67.7,0,,pass
1250,osb_slice,shift,setup,outputs,9270.7,9220.3,-50.4,0,,pass
1250,osb_slice,shift,setup,sram,9298.7,9244.9,-53.8,0,,pass
1250,osb_slice,shift,setup,clock_gating,9357.7,9307.6,-50.1,0,,pass
1250,osb_slice,shift,hold,inside,10.1,-9.1,-19.2,4,,miss
1250,osb_slice,shift,hold,inputs,7.5,-9.8,-17.3,234,,miss
1250,osb_slice,shift,hold,outputs,17.7,9.0,-8.7,0,,pass
1250,osb_slice,shift,hold,sram,10.4,-11.9,-22.3,44,,miss
1250,osb_slice,shift,hold,clock_gating,99.0,79.2,-19.8,0,,pass
1250,osb_xbar,func,setup,inside,278.0,244.8,-33.2,0,,pass
1250,osb_xbar,func,setup,inputs,161.6,89.8,-71.8,0,,pass
1250,osb_xbar,func,setup,outputs,118.5,94.3,-24.2,0,,pass
1250,osb_xbar,func,setup,clock_gating,240.1,229.2,-10.9,0,,pass
1250,osb_xbar,func,hold,inside,10.1,0.5,-9.6,0,,pass
1250,osb_xbar,func,hold,inputs,9.9,-3.8,-13.7,2,,miss
1250,osb_xbar,func,hold,outputs,17.2,9.5,-7.7,0,,pass
1250,osb_xbar,func,hold,clock_gating,115.3,110.0,-5.3,0,,pass
1250,osb_xbar,shift,setup,inside,9478.0,9444.8,-33.2,0,,pass
1250,osb_xbar,shift,setup,inputs,9361.6,9289.8,-71.8,0,,pass
1250,osb_xbar,shift,setup,outputs,9318.5,9294.3,-24.2,0,,pass
1250,osb_xbar,shift,setup,clock_gating,9440.1,9429.2,-10.9,0,,pass
1250,osb_xbar,shift,hold,inside,10.1,0.5,-9.6,0,,pass
1250,osb_xbar,shift,hold,inputs,9.9,-3.8,-13.7,2,,miss
1250,osb_xbar,shift,hold,outputs,17.2,9.5,-7.7,0,,pass
1250,osb_xbar,shift,hold,clock_gating,115.3,110.0,-5.3,0,,pass
1250,osb_top,func,setup,inside_top,119.5,87.8,-31.7,0,,pass
1250,osb_top,func,setup,inputs,55.7,27.8,-27.9,0,,pass
1250,osb_top,func,setup,outputs,102.6,68.1,-34.5,0,,pass
1250,osb_top,func,setup,into_partitions,18.3,-38.7,-57.0,2,,miss
1250,osb_top,func,setup,out_of_partitions,92.3,71.9,-20.4,0,,pass
1250,osb_top,func,setup,between_partitions,352.6,312.2,-40.4,0,,pass
1250,osb_top,func,setup,clock_gating,65.0,38.8,-26.2,0,,pass
1250,osb_top,func,hold,inside_top,10.4,7.2,-3.2,0,,pass
1250,osb_top,func,hold,inputs,10.5,-6.1,-16.6,19,,miss
1250,osb_top,func,hold,outputs,44.1,44.1,0.0,0,,pass
1250,osb_top,func,hold,into_partitions,18.3,11.0,-7.3,0,,pass
1250,osb_top,func,hold,out_of_partitions,35.1,28.6,-6.5,0,,pass
1250,osb_top,func,hold,between_partitions,60.6,50.8,-9.8,0,,pass
1250,osb_top,func,hold,clock_gating,80.5,76.1,-4.4,0,,pass
1250,osb_top,shift,setup,inside_top,445.3,440.3,-5.0,0,,pass
1250,osb_top,shift,setup,inputs,784.5,783.1,-1.4,0,,pass
1250,osb_top,shift,setup,outputs,8996.8,8995.7,-1.1,0,,pass
1250,osb_top,shift,setup,into_partitions,9218.3,9161.3,-57.0,0,,pass
1250,osb_top,shift,setup,out_of_partitions,9292.3,9271.9,-20.4,0,,pass
1250,osb_top,shift,setup,between_partitions,9552.6,9512.2,-40.4,0,,pass
1250,osb_top,shift,setup,clock_gating,9221.0,9194.8,-26.2,0,,pass
1250,osb_top,shift,hold,inside_top,10.4,7.2,-3.2,0,,pass
1250,osb_top,shift,hold,inputs,10.5,-6.1,-16.6,19,,miss
1250,osb_top,shift,hold,outputs,44.1,44.1,0.0,0,,pass
1250,osb_top,shift,hold,into_partitions,18.3,11.0,-7.3,0,,pass
1250,osb_top,shift,hold,out_of_partitions,35.1,28.6,-6.5,0,,pass
1250,osb_top,shift,hold,between_partitions,60.6,50.8,-9.8,0,,pass
1250,osb_top,shift,hold,clock_gating,80.5,76.1,-4.4,0,,pass
1250,flat,func,setup,inside_top,119.5,87.8,-31.7,0,,pass
1250,flat,func,setup,inputs,54.3,21.8,-32.5,0,,pass
1250,flat,func,setup,outputs,91.9,31.1,-60.8,0,,pass
1250,flat,func,setup,into_partitions,27.6,-92.3,-119.9,4,,miss
1250,flat,func,setup,out_of_partitions,90.8,49.1,-41.7,0,,pass
1250,flat,func,setup,between_partitions,353.3,249.2,-104.1,0,,pass
1250,flat,func,setup,inside_slices,173.7,-9.1,-182.8,4,,miss
1250,flat,func,setup,inside_crossbar,278.1,244.8,-33.3,0,,pass
1250,flat,func,setup,sram,98.7,44.9,-53.8,0,,pass
1250,flat,func,setup,clock_gating,18.2,-76.7,-94.9,16,,miss
1250,flat,func,hold,inside_top,10.4,7.2,-3.2,0,,pass
1250,flat,func,hold,inputs,8.5,-13.4,-21.9,315,,miss
1250,flat,func,hold,outputs,40.9,21.9,-19.0,0,,pass
1250,flat,func,hold,into_partitions,18.4,1.9,-16.5,0,,pass
1250,flat,func,hold,out_of_partitions,33.3,15.3,-18.0,0,,pass
1250,flat,func,hold,between_partitions,60.9,34.9,-26.0,0,,pass
1250,flat,func,hold,inside_slices,10.1,-9.1,-19.2,16,,miss
1250,flat,func,hold,inside_crossbar,10.1,0.5,-9.6,0,,pass
1250,flat,func,hold,sram,10.4,-11.9,-22.3,176,,miss
1250,flat,func,hold,clock_gating,80.5,68.7,-11.8,0,,pass
1250,flat,shift,setup,inside_top,445.3,440.3,-5.0,0,,pass
1250,flat,shift,setup,inputs,784.5,783.1,-1.4,0,,pass
1250,flat,shift,setup,outputs,8996.8,8995.7,-1.1,0,,pass
1250,flat,shift,setup,into_partitions,9227.6,9107.7,-119.9,0,,pass
1250,flat,shift,setup,out_of_partitions,9290.8,9214.1,-76.7,0,,pass
1250,flat,shift,setup,between_partitions,9553.3,9449.2,-104.1,0,,pass
1250,flat,shift,setup,inside_slices,9373.7,9190.9,-182.8,0,,pass
1250,flat,shift,setup,inside_crossbar,9478.1,9444.8,-33.3,0,,pass
1250,flat,shift,setup,sram,9298.7,9244.9,-53.8,0,,pass
1250,flat,shift,setup,clock_gating,9218.2,9123.3,-94.9,0,,pass
1250,flat,shift,hold,inside_top,10.4,7.2,-3.2,0,,pass
1250,flat,shift,hold,inputs,8.5,-13.4,-21.9,315,,miss
1250,flat,shift,hold,outputs,40.9,21.9,-19.0,0,,pass
1250,flat,shift,hold,into_partitions,18.4,1.9,-16.5,0,,pass
1250,flat,shift,hold,out_of_partitions,33.3,15.3,-18.0,0,,pass
1250,flat,shift,hold,between_partitions,60.9,34.9,-26.0,0,,pass
1250,flat,shift,hold,inside_slices,10.1,-9.1,-19.2,16,,miss
1250,flat,shift,hold,inside_crossbar,10.1,0.5,-9.6,0,,pass
1250,flat,shift,hold,sram,10.4,-11.9,-22.3,176,,miss
1250,flat,shift,hold,clock_gating,80.5,68.7,-11.8,0,,pass
