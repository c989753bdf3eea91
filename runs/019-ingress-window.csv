port,3.0 setup_func_SS,3.0 hold_func_FF,3.0 hold_cells_SS,3.0 hold_cells_FF,3.0 land_clock_SS,3.0 reference_SS,3.1 setup_func_SS,3.1 hold_func_FF,3.1 hold_cells_SS,3.1 hold_cells_FF,3.1 land_clock_SS,3.1 reference_SS
rin_data[0],28.1,18.5,106.7,46.6,326.2,400.6,6.9,23.0,116.6,55.1,358.6,410.3
rin_data[1],18.2,23.5,98.1,43.0,326.2,400.6,2.9,20.0,135.7,59.5,358.6,410.3
rin_data[2],19.2,23.1,97.5,42.7,326.2,400.6,4.7,23.7,117.3,55.3,358.7,410.3
rin_data[3],18.2,23.6,98.4,43.1,326.2,400.6,8.4,23.7,98.8,47.1,358.7,410.3
rin_data[4],33.7,17.3,81.8,35.6,326.0,400.6,3.2,22.4,116.3,52.0,358.1,410.3
rin_data[5],18.9,23.3,97.3,42.6,326.2,400.6,6.8,23.0,116.9,55.2,358.5,410.3
rin_data[6],18.4,23.5,98.0,42.9,326.1,400.6,7.6,24.3,99.2,47.3,358.5,410.3
rin_data[7],19.6,23.0,97.0,42.4,326.1,400.6,7.1,23.1,116.8,55.2,358.3,410.3
rin_data[8],19.2,23.3,97.3,42.6,326.0,400.6,7.4,23.1,116.5,55.0,358.3,410.3
rin_data[9],19.2,23.4,97.2,42.6,326.0,400.6,6.3,23.6,117.4,55.5,358.2,410.3
rin_data[10],18.6,23.5,97.8,42.8,326.1,400.6,5.8,19.6,131.5,57.8,358.0,410.3
rin_data[11],19.1,23.6,97.0,42.5,325.8,400.6,6.4,23.6,117.4,55.4,358.2,410.3
rin_data[12],18.6,24.1,97.3,42.6,325.6,400.6,6.9,23.3,116.8,55.2,358.2,410.3
rin_data[13],35.5,17.2,80.6,35.6,325.4,400.6,7.6,22.3,116.7,55.1,358.8,410.3
rin_data[14],19.0,24.1,96.5,42.2,325.5,400.6,7.9,22.2,116.7,55.1,358.8,410.3
rin_data[15],35.3,17.1,80.9,35.7,325.6,400.6,5.1,18.8,133.5,58.5,358.8,410.3
rin_data[16],19.2,23.8,97.1,42.5,325.7,400.6,7.8,22.3,116.6,55.1,358.8,410.3
rin_data[17],19.4,23.6,96.7,42.3,325.7,400.6,7.0,22.7,117.4,55.5,358.8,410.3
rin_data[18],19.1,23.6,97.2,42.6,325.8,400.6,7.6,22.5,116.8,55.2,358.7,410.3
rin_data[19],18.6,23.8,97.5,42.7,325.9,400.6,3.8,21.7,116.8,52.3,358.5,410.3
rin_data[20],18.1,23.9,97.4,42.6,325.9,400.6,3.8,21.8,116.7,52.3,358.3,410.3
rin_data[21],18.8,23.6,97.4,42.6,325.9,400.6,6.8,23.0,117.3,55.4,358.6,410.3
rin_data[22],18.4,23.7,97.2,42.6,325.9,400.6,7.3,20.1,111.9,49.7,358.3,410.3
rin_data[23],19.0,23.5,97.1,42.5,325.9,400.6,3.8,21.9,116.7,52.3,358.2,410.3
rin_data[24],18.3,24.0,97.7,42.8,325.7,400.6,3.9,21.8,116.0,51.9,358.2,410.3
rin_data[25],17.8,24.2,98.1,43.0,325.7,400.6,4.0,20.0,134.0,58.7,358.2,410.3
rin_data[26],19.2,23.6,96.5,42.2,325.7,400.6,7.3,22.5,117.4,55.5,358.9,410.3
rin_data[27],18.9,23.8,96.6,42.3,325.6,400.6,3.7,22.0,116.7,52.3,358.2,410.3
rin_data[28],18.7,24.0,96.9,42.4,325.6,400.6,7.3,22.5,116.9,55.2,358.9,410.3
rin_data[29],18.9,23.9,96.8,42.4,325.6,400.6,4.7,20.9,116.7,52.3,358.9,410.3
rin_data[30],18.7,24.1,96.7,42.3,325.5,400.6,4.4,21.1,116.8,52.4,358.9,410.3
rin_data[31],35.1,17.2,80.8,35.6,325.5,400.6,7.2,19.7,112.6,50.1,358.8,410.3
rin_data[32],19.0,24.0,96.6,42.3,325.4,400.6,6.9,19.8,112.8,50.2,358.8,410.3
rin_data[33],35.2,17.3,80.5,35.5,325.3,400.6,6.7,23.0,116.2,54.9,358.7,410.3
rin_data[34],35.1,17.5,80.2,35.4,325.3,400.6,11.2,22.3,96.3,45.7,358.5,410.3
rin_data[35],18.8,24.4,96.6,42.3,325.2,400.6,12.5,22.0,95.3,45.3,358.3,410.3
rin_data[36],33.3,18.5,81.8,36.1,325.1,400.6,2.6,20.3,109.9,48.1,358.2,410.3
rin_data[37],33.7,18.2,82.0,36.2,325.2,400.6,3.8,22.4,116.8,52.3,358.0,410.3
rin_data[38],35.4,17.4,80.5,35.5,325.2,400.6,10.2,23.2,96.6,46.0,358.1,410.3
rin_data[39],34.9,17.6,80.6,35.5,325.2,400.6,5.2,19.9,132.2,58.1,358.1,410.3
rin_data[40],35.1,17.4,80.7,35.6,325.3,400.6,10.3,23.2,96.1,45.7,358.1,410.3
rin_data[41],35.1,17.3,80.8,35.7,325.4,400.6,8.3,22.8,100.2,47.8,359.2,410.3
rin_data[42],18.7,24.0,97.2,42.6,325.5,400.6,9.1,22.4,99.7,47.5,359.2,410.3
rin_data[43],35.0,17.1,80.6,35.6,325.6,400.6,9.1,22.4,99.9,47.6,359.2,410.3
rin_data[44],18.6,24.0,97.2,42.6,325.6,400.6,9.6,22.2,99.2,47.3,359.1,410.3
rin_data[45],19.4,23.5,96.5,42.2,325.7,400.6,9.6,22.3,99.1,47.3,359.1,410.3
rin_data[46],18.9,23.7,96.6,42.3,325.7,400.6,5.7,19.9,116.8,52.4,359.1,410.3
rin_data[47],19.1,23.7,96.8,42.4,325.7,400.6,5.7,19.9,116.7,52.3,359.0,410.3
rin_data[48],19.1,23.6,96.6,42.3,325.7,400.6,5.6,20.0,116.7,52.3,359.0,410.3
rin_data[49],19.8,23.5,97.0,42.5,326.1,400.6,5.3,20.3,116.6,52.2,358.8,410.3
rin_data[50],20.0,23.5,96.6,42.3,326.1,400.6,4.9,20.6,116.3,52.0,358.6,410.3
rin_data[51],19.4,23.8,97.3,42.6,326.1,400.6,4.8,20.9,117.0,52.4,358.5,410.3
rin_data[52],19.9,23.4,96.6,42.3,326.1,400.6,3.9,21.4,117.5,52.7,358.4,410.3
rin_data[53],19.7,23.7,96.9,42.4,326.0,400.6,7.6,19.7,112.4,50.0,358.2,410.3
rin_data[54],20.0,23.6,96.8,42.4,326.0,400.6,3.8,21.5,117.4,52.6,358.3,410.3
rin_data[55],19.9,23.7,96.7,42.3,325.9,400.6,5.2,21.1,116.5,52.2,358.2,410.3
rin_data[56],35.4,17.3,81.3,35.9,325.9,400.6,4.2,21.6,116.8,52.3,358.1,410.3
rin_data[57],19.7,24.0,96.6,42.3,325.7,400.6,5.2,21.0,116.4,52.1,358.2,410.3
rin_data[58],19.2,24.3,96.6,42.3,325.6,400.6,4.9,21.3,116.7,52.3,358.1,410.3
rin_data[59],34.2,18.2,81.7,36.1,325.6,400.6,4.6,21.4,116.8,52.4,358.1,410.3
rin_data[60],19.2,24.5,97.3,42.6,325.6,400.6,5.9,19.4,132.4,58.2,358.0,410.3
rin_data[61],33.7,18.5,83.0,36.7,325.6,400.6,3.7,19.5,109.8,48.0,358.1,410.3
rin_data[62],18.9,24.3,97.5,42.7,325.8,400.6,6.6,18.7,131.8,57.9,358.2,410.3
rin_data[63],34.9,18.1,81.6,36.0,325.5,400.6,3.9,21.8,117.4,52.6,358.1,410.3
rin_data[64],19.6,23.8,97.1,42.5,326.0,400.6,7.9,19.5,112.3,49.9,358.3,410.3
rin_data[65],19.9,23.7,96.8,42.4,325.9,400.6,5.0,20.9,116.6,52.2,358.4,410.3
rin_data[66],18.7,24.2,98.0,42.9,326.1,400.6,5.2,20.7,116.3,52.1,358.5,410.3
rin_data[67],19.0,23.9,97.7,42.8,326.2,400.6,6.3,20.1,113.5,50.5,358.5,410.3
rin_data[68],20.7,23.0,96.7,42.3,326.2,400.6,8.9,23.3,99.4,47.4,358.5,410.3
rin_data[69],19.6,23.4,97.8,42.8,326.3,400.6,8.3,20.3,111.6,49.6,358.1,410.3
rin_data[70],20.2,23.0,97.2,42.5,326.4,400.6,4.0,20.1,109.4,47.8,358.1,410.3
rin_data[71],19.7,23.2,97.5,42.7,326.4,400.6,3.6,22.6,117.2,52.5,358.2,410.3
rin_data[72],35.2,17.2,81.5,35.4,326.1,400.6,4.6,21.0,116.7,52.3,358.5,410.3
rin_data[73],32.8,18.2,82.6,35.9,326.1,400.6,4.5,21.2,116.7,52.3,358.5,410.3
rin_data[74],20.0,23.0,97.0,42.5,326.4,400.6,4.7,21.7,116.6,52.2,358.5,410.3
rin_data[75],19.8,23.2,97.3,42.6,326.4,400.6,12.4,22.1,94.9,45.4,358.4,410.3
rin_data[76],19.8,23.2,96.8,42.4,326.4,400.6,4.3,22.0,116.6,52.2,358.4,410.3
rin_data[77],20.4,23.0,96.5,42.2,326.3,400.6,9.1,23.2,99.2,47.3,358.5,410.3
rin_data[78],19.6,23.4,97.3,42.6,326.3,400.6,7.2,23.1,116.2,54.9,358.7,410.3
rin_data[79],20.3,23.1,96.6,42.3,326.3,400.6,3.8,21.8,117.2,52.5,358.8,410.3
rin_data[80],19.1,23.6,97.0,42.4,326.2,400.6,5.0,21.1,116.6,52.3,358.9,410.3
rin_data[81],19.6,23.5,96.7,42.3,326.2,400.6,8.4,22.3,116.6,55.1,359.0,410.3
rin_data[82],19.4,23.8,97.1,42.5,326.0,400.6,5.1,20.8,116.8,52.3,359.1,410.3
rin_data[83],19.0,24.0,97.4,42.6,326.1,400.6,3.5,21.7,117.9,52.9,359.0,410.3
rin_data[84],19.6,23.7,97.2,42.6,326.0,400.6,5.3,19.8,111.2,49.3,359.1,410.3
rin_data[85],19.8,23.6,96.8,42.4,326.0,400.6,5.2,20.8,116.6,52.2,359.1,410.3
rin_data[86],19.9,23.9,96.6,42.3,325.8,400.6,12.0,22.4,95.2,45.3,358.3,410.3
rin_data[87],18.7,24.4,97.5,42.6,325.7,400.6,6.8,20.8,102.7,45.2,358.5,410.3
rin_data[88],34.6,17.8,81.8,36.1,325.8,400.6,4.8,21.5,116.6,52.3,358.6,410.3
rin_data[89],35.4,17.4,80.7,35.6,325.8,400.6,4.8,21.3,116.6,52.2,358.8,410.3
rin_data[90],18.8,24.3,97.3,42.6,325.8,400.6,4.3,21.4,116.6,52.2,358.8,410.3
rin_data[91],19.5,23.8,96.8,42.3,326.0,400.6,7.7,22.6,117.3,55.4,358.9,410.3
rin_data[92],19.4,23.8,97.2,42.5,326.0,400.6,5.0,20.8,116.8,52.3,359.1,410.3
rin_data[93],19.5,23.7,96.8,42.4,326.1,400.6,4.9,20.7,116.6,52.1,359.2,410.3
rin_data[94],19.9,23.2,96.9,42.4,326.3,400.6,8.1,23.3,100.1,47.7,359.3,410.3
rin_data[95],19.0,23.8,97.4,42.7,326.2,400.6,4.6,20.8,117.2,52.6,359.3,410.3
rin_data[96],19.8,23.2,96.7,42.3,326.3,400.6,4.5,20.7,116.6,52.2,359.3,410.3
rin_data[97],19.9,23.3,96.8,42.4,326.3,400.6,4.2,20.7,116.9,52.3,359.4,410.3
rin_data[98],19.2,23.5,97.5,42.7,326.3,400.6,9.1,22.7,99.0,47.2,359.4,410.3
rin_data[99],20.1,23.0,97.0,42.5,326.4,400.6,4.2,21.7,116.6,52.2,358.4,410.3
rin_data[100],20.2,22.9,96.7,42.3,326.4,400.6,9.1,22.9,99.1,47.3,359.4,410.3
rin_data[101],20.5,22.8,96.7,42.3,326.5,400.6,6.7,23.4,117.3,55.4,358.4,410.3
rin_data[102],20.6,22.7,96.7,42.3,326.5,400.6,3.5,22.0,116.5,52.1,358.4,410.3
rin_data[103],19.4,23.4,96.5,42.2,325.7,400.6,6.0,23.6,117.7,55.6,358.5,410.3
rin_data[104],19.0,23.7,97.2,42.5,325.7,400.6,6.6,23.2,117.6,55.5,358.6,410.3
rin_data[105],19.5,23.5,96.6,42.3,325.7,400.6,3.4,19.3,130.3,57.1,358.6,410.3
rin_data[106],19.5,23.6,96.6,42.3,325.6,400.6,4.5,21.2,116.6,52.2,358.7,410.3
rin_data[107],19.3,23.6,96.9,42.4,325.7,400.6,3.8,21.4,116.9,52.3,358.7,410.3
rin_data[108],19.2,23.8,96.8,42.4,325.6,400.6,7.7,23.9,99.8,47.6,358.8,410.3
rin_data[109],19.0,23.9,96.6,42.3,325.5,400.6,7.4,23.9,99.9,47.7,358.8,410.3
rin_data[110],35.3,17.3,80.6,35.6,325.3,400.6,7.7,22.4,116.8,55.2,358.8,410.3
rin_data[111],35.0,17.7,80.8,35.7,325.2,400.6,7.3,22.5,117.1,55.3,358.9,410.3
rin_data[112],19.4,23.8,96.6,42.3,325.4,400.6,8.5,23.4,99.0,47.3,358.9,410.3
rin_data[113],19.2,23.9,96.7,42.3,325.5,400.6,4.5,21.2,116.9,52.4,359.0,410.3
rin_data[114],18.8,24.4,96.6,42.3,325.2,400.6,4.5,21.3,116.9,52.4,359.0,410.3
rin_data[115],32.8,18.6,82.4,35.8,325.2,400.6,6.6,22.9,117.1,55.3,358.9,410.3
rin_data[116],33.3,18.2,82.5,36.5,325.4,400.6,4.5,21.4,116.9,52.4,358.9,410.3
rin_data[117],35.4,16.9,80.3,35.4,325.6,400.6,4.3,21.4,116.8,52.3,359.0,410.3
rin_data[118],32.7,18.3,82.7,35.9,325.4,400.6,4.0,19.8,133.9,58.9,359.0,410.3
rin_data[119],34.5,17.3,81.7,36.0,325.6,400.6,3.5,20.0,135.3,59.2,358.8,410.3
rin_data[120],34.9,17.2,80.8,35.6,325.6,400.6,5.7,19.9,110.5,48.9,358.8,410.3
rin_data[121],32.5,18.1,82.7,36.0,325.7,400.6,2.6,20.3,136.1,59.7,358.9,410.3
rin_data[122],18.1,23.9,97.9,42.9,325.9,400.6,7.4,22.5,117.6,55.5,359.2,410.3
rin_data[123],18.7,23.4,114.5,50.8,325.9,400.6,8.4,23.6,99.3,47.4,359.2,410.3
rin_data[124],18.0,24.0,97.9,42.9,325.9,400.6,4.8,21.0,116.6,52.3,359.1,410.3
rin_data[125],19.3,23.3,96.7,42.3,325.9,400.6,8.1,22.2,116.7,55.1,359.2,410.3
rin_data[126],33.9,17.3,81.5,35.4,325.8,400.6,3.9,21.5,116.8,52.4,359.0,410.3
rin_data[127],34.2,17.0,81.9,35.6,325.9,400.6,8.0,22.2,116.8,55.2,359.2,410.3
rin_valid,19.6,24.8,62.2,29.9,322.7,400.6,19.6,20.2,93.0,29.5,357.1,410.3
