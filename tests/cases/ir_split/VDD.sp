* One macro pin fed from an M6 strap: 1 ohm of M6, 2 ohm of V5, 1 ohm per um of M5 pin
R0 Node_M6_0_1000 Node_M6_1000_1000 R=1.000000e+00
R1 Node_M6_1000_1000 Node_M5_1000_1000 R=2.000000e+00
R2 Node_M5_1000_1000 Node_M5_1000_1500 R=5.000000e-01
R3 Node_M5_1000_1500 Node_M5_1000_2000 R=5.000000e-01
R4 Node_M5_1000_2000 Node_M5_1000_3000 R=1.000000e+00
V0 Node_M6_0_1000 0 DC 0.700000
* Sink for u_macro/VDD
I0 Node_M5_1000_1000 0 DC 1.000e-03
* Sink for u_macro/VDD
I1 Node_M5_1000_2000 0 DC 1.000e-03
* Sink for u_macro/VDD
I2 Node_M5_1000_3000 0 DC 1.000e-03
.END
