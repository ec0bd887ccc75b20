# Bump feed points of the top's grid, as flow/tcb/pdn.tcl writes them to
# build/tcb/reports/bumps.toml; 'make check-bumps-tcb' compares the two.
[power]
sources.VDD = [["M9", 19.580, 17.500], ["M9", 19.580, 20.000], ["M9", 19.580, 22.500], ["M9", 19.580, 25.000], ["M9", 19.580, 27.500], ["M9", 19.580, 30.000], ["M9", 19.580, 32.500], ["M9", 19.580, 67.500], ["M9", 19.580, 70.000], ["M9", 19.580, 72.500], ["M9", 19.580, 75.000], ["M9", 19.580, 77.500], ["M9", 19.580, 80.000], ["M9", 19.580, 82.500], ["M9", 19.580, 117.500], ["M9", 19.580, 120.000], ["M9", 19.580, 122.500], ["M9", 19.580, 125.000], ["M9", 19.580, 127.500], ["M9", 19.580, 130.000], ["M9", 19.580, 132.500], ["M9", 19.580, 167.500], ["M9", 19.580, 170.000], ["M9", 19.580, 172.500], ["M9", 19.580, 175.000], ["M9", 19.580, 177.500], ["M9", 19.580, 180.000], ["M9", 19.580, 182.500], ["M9", 19.580, 217.500], ["M9", 19.580, 220.000], ["M9", 19.580, 222.500], ["M9", 19.580, 225.000], ["M9", 19.580, 227.500], ["M9", 19.580, 230.000], ["M9", 19.580, 232.500], ["M9", 19.580, 267.500], ["M9", 19.580, 270.000], ["M9", 19.580, 272.500], ["M9", 19.580, 275.000], ["M9", 19.580, 277.500], ["M9", 19.580, 280.000], ["M9", 19.580, 282.500], ["M9", 19.580, 317.500], ["M9", 19.580, 320.000], ["M9", 19.580, 322.500], ["M9", 19.580, 325.000], ["M9", 19.580, 327.500], ["M9", 19.580, 330.000], ["M9", 19.580, 332.500], ["M9", 69.580, 17.500], ["M9", 69.580, 20.000], ["M9", 69.580, 22.500], ["M9", 69.580, 25.000], ["M9", 69.580, 27.500], ["M9", 69.580, 30.000], ["M9", 69.580, 32.500], ["M9", 69.580, 67.500], ["M9", 69.580, 70.000], ["M9", 69.580, 72.500], ["M9", 69.580, 75.000], ["M9", 69.580, 77.500], ["M9", 69.580, 80.000], ["M9", 69.580, 82.500], ["M9", 69.580, 117.500], ["M9", 69.580, 120.000], ["M9", 69.580, 122.500], ["M9", 69.580, 125.000], ["M9", 69.580, 127.500], ["M9", 69.580, 130.000], ["M9", 69.580, 132.500], ["M9", 69.580, 167.500], ["M9", 69.580, 170.000], ["M9", 69.580, 172.500], ["M9", 69.580, 175.000], ["M9", 69.580, 177.500], ["M9", 69.580, 180.000], ["M9", 69.580, 182.500], ["M9", 69.580, 217.500], ["M9", 69.580, 220.000], ["M9", 69.580, 222.500], ["M9", 69.580, 225.000], ["M9", 69.580, 227.500], ["M9", 69.580, 230.000], ["M9", 69.580, 232.500], ["M9", 69.580, 267.500], ["M9", 69.580, 270.000], ["M9", 69.580, 272.500], ["M9", 69.580, 275.000], ["M9", 69.580, 277.500], ["M9", 69.580, 280.000], ["M9", 69.580, 282.500], ["M9", 69.580, 317.500], ["M9", 69.580, 320.000], ["M9", 69.580, 322.500], ["M9", 69.580, 325.000], ["M9", 69.580, 327.500], ["M9", 69.580, 330.000], ["M9", 69.580, 332.500], ["M9", 119.580, 17.500], ["M9", 119.580, 20.000], ["M9", 119.580, 22.500], ["M9", 119.580, 25.000], ["M9", 119.580, 27.500], ["M9", 119.580, 30.000], ["M9", 119.580, 32.500], ["M9", 119.580, 67.500], ["M9", 119.580, 70.000], ["M9", 119.580, 72.500], ["M9", 119.580, 75.000], ["M9", 119.580, 77.500], ["M9", 119.580, 80.000], ["M9", 119.580, 82.500], ["M9", 119.580, 117.500], ["M9", 119.580, 120.000], ["M9", 119.580, 122.500], ["M9", 119.580, 125.000], ["M9", 119.580, 127.500], ["M9", 119.580, 130.000], ["M9", 119.580, 132.500], ["M9", 119.580, 167.500], ["M9", 119.580, 170.000], ["M9", 119.580, 172.500], ["M9", 119.580, 175.000], ["M9", 119.580, 177.500], ["M9", 119.580, 180.000], ["M9", 119.580, 182.500], ["M9", 119.580, 217.500], ["M9", 119.580, 220.000], ["M9", 119.580, 222.500], ["M9", 119.580, 225.000], ["M9", 119.580, 227.500], ["M9", 119.580, 230.000], ["M9", 119.580, 232.500], ["M9", 119.580, 267.500], ["M9", 119.580, 270.000], ["M9", 119.580, 272.500], ["M9", 119.580, 275.000], ["M9", 119.580, 277.500], ["M9", 119.580, 280.000], ["M9", 119.580, 282.500], ["M9", 119.580, 317.500], ["M9", 119.580, 320.000], ["M9", 119.580, 322.500], ["M9", 119.580, 325.000], ["M9", 119.580, 327.500], ["M9", 119.580, 330.000], ["M9", 119.580, 332.500], ["M9", 169.580, 17.500], ["M9", 169.580, 20.000], ["M9", 169.580, 22.500], ["M9", 169.580, 25.000], ["M9", 169.580, 27.500], ["M9", 169.580, 30.000], ["M9", 169.580, 32.500], ["M9", 169.580, 67.500], ["M9", 169.580, 70.000], ["M9", 169.580, 72.500], ["M9", 169.580, 75.000], ["M9", 169.580, 77.500], ["M9", 169.580, 80.000], ["M9", 169.580, 82.500], ["M9", 169.580, 117.500], ["M9", 169.580, 120.000], ["M9", 169.580, 122.500], ["M9", 169.580, 125.000], ["M9", 169.580, 127.500], ["M9", 169.580, 130.000], ["M9", 169.580, 132.500], ["M9", 169.580, 167.500], ["M9", 169.580, 170.000], ["M9", 169.580, 172.500], ["M9", 169.580, 175.000], ["M9", 169.580, 177.500], ["M9", 169.580, 180.000], ["M9", 169.580, 182.500], ["M9", 169.580, 217.500], ["M9", 169.580, 220.000], ["M9", 169.580, 222.500], ["M9", 169.580, 225.000], ["M9", 169.580, 227.500], ["M9", 169.580, 230.000], ["M9", 169.580, 232.500], ["M9", 169.580, 267.500], ["M9", 169.580, 270.000], ["M9", 169.580, 272.500], ["M9", 169.580, 275.000], ["M9", 169.580, 277.500], ["M9", 169.580, 280.000], ["M9", 169.580, 282.500], ["M9", 169.580, 317.500], ["M9", 169.580, 320.000], ["M9", 169.580, 322.500], ["M9", 169.580, 325.000], ["M9", 169.580, 327.500], ["M9", 169.580, 330.000], ["M9", 169.580, 332.500], ["M9", 219.580, 17.500], ["M9", 219.580, 20.000], ["M9", 219.580, 22.500], ["M9", 219.580, 25.000], ["M9", 219.580, 27.500], ["M9", 219.580, 30.000], ["M9", 219.580, 32.500], ["M9", 219.580, 67.500], ["M9", 219.580, 70.000], ["M9", 219.580, 72.500], ["M9", 219.580, 75.000], ["M9", 219.580, 77.500], ["M9", 219.580, 80.000], ["M9", 219.580, 82.500], ["M9", 219.580, 117.500], ["M9", 219.580, 120.000], ["M9", 219.580, 122.500], ["M9", 219.580, 125.000], ["M9", 219.580, 127.500], ["M9", 219.580, 130.000], ["M9", 219.580, 132.500], ["M9", 219.580, 167.500], ["M9", 219.580, 170.000], ["M9", 219.580, 172.500], ["M9", 219.580, 175.000], ["M9", 219.580, 177.500], ["M9", 219.580, 180.000], ["M9", 219.580, 182.500], ["M9", 219.580, 217.500], ["M9", 219.580, 220.000], ["M9", 219.580, 222.500], ["M9", 219.580, 225.000], ["M9", 219.580, 227.500], ["M9", 219.580, 230.000], ["M9", 219.580, 232.500], ["M9", 219.580, 267.500], ["M9", 219.580, 270.000], ["M9", 219.580, 272.500], ["M9", 219.580, 275.000], ["M9", 219.580, 277.500], ["M9", 219.580, 280.000], ["M9", 219.580, 282.500], ["M9", 219.580, 317.500], ["M9", 219.580, 320.000], ["M9", 219.580, 322.500], ["M9", 219.580, 325.000], ["M9", 219.580, 327.500], ["M9", 219.580, 330.000], ["M9", 219.580, 332.500], ["M9", 269.580, 17.500], ["M9", 269.580, 20.000], ["M9", 269.580, 22.500], ["M9", 269.580, 25.000], ["M9", 269.580, 27.500], ["M9", 269.580, 30.000], ["M9", 269.580, 32.500], ["M9", 269.580, 67.500], ["M9", 269.580, 70.000], ["M9", 269.580, 72.500], ["M9", 269.580, 75.000], ["M9", 269.580, 77.500], ["M9", 269.580, 80.000], ["M9", 269.580, 82.500], ["M9", 269.580, 117.500], ["M9", 269.580, 120.000], ["M9", 269.580, 122.500], ["M9", 269.580, 125.000], ["M9", 269.580, 127.500], ["M9", 269.580, 130.000], ["M9", 269.580, 132.500], ["M9", 269.580, 167.500], ["M9", 269.580, 170.000], ["M9", 269.580, 172.500], ["M9", 269.580, 175.000], ["M9", 269.580, 177.500], ["M9", 269.580, 180.000], ["M9", 269.580, 182.500], ["M9", 269.580, 217.500], ["M9", 269.580, 220.000], ["M9", 269.580, 222.500], ["M9", 269.580, 225.000], ["M9", 269.580, 227.500], ["M9", 269.580, 230.000], ["M9", 269.580, 232.500], ["M9", 269.580, 267.500], ["M9", 269.580, 270.000], ["M9", 269.580, 272.500], ["M9", 269.580, 275.000], ["M9", 269.580, 277.500], ["M9", 269.580, 280.000], ["M9", 269.580, 282.500], ["M9", 269.580, 317.500], ["M9", 269.580, 320.000], ["M9", 269.580, 322.500], ["M9", 269.580, 325.000], ["M9", 269.580, 327.500], ["M9", 269.580, 330.000], ["M9", 269.580, 332.500], ["M9", 319.580, 17.500], ["M9", 319.580, 20.000], ["M9", 319.580, 22.500], ["M9", 319.580, 25.000], ["M9", 319.580, 27.500], ["M9", 319.580, 30.000], ["M9", 319.580, 32.500], ["M9", 319.580, 67.500], ["M9", 319.580, 70.000], ["M9", 319.580, 72.500], ["M9", 319.580, 75.000], ["M9", 319.580, 77.500], ["M9", 319.580, 80.000], ["M9", 319.580, 82.500], ["M9", 319.580, 117.500], ["M9", 319.580, 120.000], ["M9", 319.580, 122.500], ["M9", 319.580, 125.000], ["M9", 319.580, 127.500], ["M9", 319.580, 130.000], ["M9", 319.580, 132.500], ["M9", 319.580, 167.500], ["M9", 319.580, 170.000], ["M9", 319.580, 172.500], ["M9", 319.580, 175.000], ["M9", 319.580, 177.500], ["M9", 319.580, 180.000], ["M9", 319.580, 182.500], ["M9", 319.580, 217.500], ["M9", 319.580, 220.000], ["M9", 319.580, 222.500], ["M9", 319.580, 225.000], ["M9", 319.580, 227.500], ["M9", 319.580, 230.000], ["M9", 319.580, 232.500], ["M9", 319.580, 267.500], ["M9", 319.580, 270.000], ["M9", 319.580, 272.500], ["M9", 319.580, 275.000], ["M9", 319.580, 277.500], ["M9", 319.580, 280.000], ["M9", 319.580, 282.500], ["M9", 319.580, 317.500], ["M9", 319.580, 320.000], ["M9", 319.580, 322.500], ["M9", 319.580, 325.000], ["M9", 319.580, 327.500], ["M9", 319.580, 330.000], ["M9", 319.580, 332.500], ["M9", 369.580, 17.500], ["M9", 369.580, 20.000], ["M9", 369.580, 22.500], ["M9", 369.580, 25.000], ["M9", 369.580, 27.500], ["M9", 369.580, 30.000], ["M9", 369.580, 32.500], ["M9", 369.580, 67.500], ["M9", 369.580, 70.000], ["M9", 369.580, 72.500], ["M9", 369.580, 75.000], ["M9", 369.580, 77.500], ["M9", 369.580, 80.000], ["M9", 369.580, 82.500], ["M9", 369.580, 117.500], ["M9", 369.580, 120.000], ["M9", 369.580, 122.500], ["M9", 369.580, 125.000], ["M9", 369.580, 127.500], ["M9", 369.580, 130.000], ["M9", 369.580, 132.500], ["M9", 369.580, 167.500], ["M9", 369.580, 170.000], ["M9", 369.580, 172.500], ["M9", 369.580, 175.000], ["M9", 369.580, 177.500], ["M9", 369.580, 180.000], ["M9", 369.580, 182.500], ["M9", 369.580, 217.500], ["M9", 369.580, 220.000], ["M9", 369.580, 222.500], ["M9", 369.580, 225.000], ["M9", 369.580, 227.500], ["M9", 369.580, 230.000], ["M9", 369.580, 232.500], ["M9", 369.580, 267.500], ["M9", 369.580, 270.000], ["M9", 369.580, 272.500], ["M9", 369.580, 275.000], ["M9", 369.580, 277.500], ["M9", 369.580, 280.000], ["M9", 369.580, 282.500], ["M9", 369.580, 317.500], ["M9", 369.580, 320.000], ["M9", 369.580, 322.500], ["M9", 369.580, 325.000], ["M9", 369.580, 327.500], ["M9", 369.580, 330.000], ["M9", 369.580, 332.500], ["M9", 419.580, 17.500], ["M9", 419.580, 20.000], ["M9", 419.580, 22.500], ["M9", 419.580, 25.000], ["M9", 419.580, 27.500], ["M9", 419.580, 30.000], ["M9", 419.580, 32.500], ["M9", 419.580, 67.500], ["M9", 419.580, 70.000], ["M9", 419.580, 72.500], ["M9", 419.580, 75.000], ["M9", 419.580, 77.500], ["M9", 419.580, 80.000], ["M9", 419.580, 82.500], ["M9", 419.580, 117.500], ["M9", 419.580, 120.000], ["M9", 419.580, 122.500], ["M9", 419.580, 125.000], ["M9", 419.580, 127.500], ["M9", 419.580, 130.000], ["M9", 419.580, 132.500], ["M9", 419.580, 167.500], ["M9", 419.580, 170.000], ["M9", 419.580, 172.500], ["M9", 419.580, 175.000], ["M9", 419.580, 177.500], ["M9", 419.580, 180.000], ["M9", 419.580, 182.500], ["M9", 419.580, 217.500], ["M9", 419.580, 220.000], ["M9", 419.580, 222.500], ["M9", 419.580, 225.000], ["M9", 419.580, 227.500], ["M9", 419.580, 230.000], ["M9", 419.580, 232.500], ["M9", 419.580, 267.500], ["M9", 419.580, 270.000], ["M9", 419.580, 272.500], ["M9", 419.580, 275.000], ["M9", 419.580, 277.500], ["M9", 419.580, 280.000], ["M9", 419.580, 282.500], ["M9", 419.580, 317.500], ["M9", 419.580, 320.000], ["M9", 419.580, 322.500], ["M9", 419.580, 325.000], ["M9", 419.580, 327.500], ["M9", 419.580, 330.000], ["M9", 419.580, 332.500], ["M9", 469.580, 17.500], ["M9", 469.580, 20.000], ["M9", 469.580, 22.500], ["M9", 469.580, 25.000], ["M9", 469.580, 27.500], ["M9", 469.580, 30.000], ["M9", 469.580, 32.500], ["M9", 469.580, 67.500], ["M9", 469.580, 70.000], ["M9", 469.580, 72.500], ["M9", 469.580, 75.000], ["M9", 469.580, 77.500], ["M9", 469.580, 80.000], ["M9", 469.580, 82.500], ["M9", 469.580, 117.500], ["M9", 469.580, 120.000], ["M9", 469.580, 122.500], ["M9", 469.580, 125.000], ["M9", 469.580, 127.500], ["M9", 469.580, 130.000], ["M9", 469.580, 132.500], ["M9", 469.580, 167.500], ["M9", 469.580, 170.000], ["M9", 469.580, 172.500], ["M9", 469.580, 175.000], ["M9", 469.580, 177.500], ["M9", 469.580, 180.000], ["M9", 469.580, 182.500], ["M9", 469.580, 217.500], ["M9", 469.580, 220.000], ["M9", 469.580, 222.500], ["M9", 469.580, 225.000], ["M9", 469.580, 227.500], ["M9", 469.580, 230.000], ["M9", 469.580, 232.500], ["M9", 469.580, 267.500], ["M9", 469.580, 270.000], ["M9", 469.580, 272.500], ["M9", 469.580, 275.000], ["M9", 469.580, 277.500], ["M9", 469.580, 280.000], ["M9", 469.580, 282.500], ["M9", 469.580, 317.500], ["M9", 469.580, 320.000], ["M9", 469.580, 322.500], ["M9", 469.580, 325.000], ["M9", 469.580, 327.500], ["M9", 469.580, 330.000], ["M9", 469.580, 332.500], ["M9", 519.580, 17.500], ["M9", 519.580, 20.000], ["M9", 519.580, 22.500], ["M9", 519.580, 25.000], ["M9", 519.580, 27.500], ["M9", 519.580, 30.000], ["M9", 519.580, 32.500], ["M9", 519.580, 67.500], ["M9", 519.580, 70.000], ["M9", 519.580, 72.500], ["M9", 519.580, 75.000], ["M9", 519.580, 77.500], ["M9", 519.580, 80.000], ["M9", 519.580, 82.500], ["M9", 519.580, 117.500], ["M9", 519.580, 120.000], ["M9", 519.580, 122.500], ["M9", 519.580, 125.000], ["M9", 519.580, 127.500], ["M9", 519.580, 130.000], ["M9", 519.580, 132.500], ["M9", 519.580, 167.500], ["M9", 519.580, 170.000], ["M9", 519.580, 172.500], ["M9", 519.580, 175.000], ["M9", 519.580, 177.500], ["M9", 519.580, 180.000], ["M9", 519.580, 182.500], ["M9", 519.580, 217.500], ["M9", 519.580, 220.000], ["M9", 519.580, 222.500], ["M9", 519.580, 225.000], ["M9", 519.580, 227.500], ["M9", 519.580, 230.000], ["M9", 519.580, 232.500], ["M9", 519.580, 267.500], ["M9", 519.580, 270.000], ["M9", 519.580, 272.500], ["M9", 519.580, 275.000], ["M9", 519.580, 277.500], ["M9", 519.580, 280.000], ["M9", 519.580, 282.500], ["M9", 519.580, 317.500], ["M9", 519.580, 320.000], ["M9", 519.580, 322.500], ["M9", 519.580, 325.000], ["M9", 519.580, 327.500], ["M9", 519.580, 330.000], ["M9", 519.580, 332.500], ["M9", 569.580, 17.500], ["M9", 569.580, 20.000], ["M9", 569.580, 22.500], ["M9", 569.580, 25.000], ["M9", 569.580, 27.500], ["M9", 569.580, 30.000], ["M9", 569.580, 32.500], ["M9", 569.580, 67.500], ["M9", 569.580, 70.000], ["M9", 569.580, 72.500], ["M9", 569.580, 75.000], ["M9", 569.580, 77.500], ["M9", 569.580, 80.000], ["M9", 569.580, 82.500], ["M9", 569.580, 117.500], ["M9", 569.580, 120.000], ["M9", 569.580, 122.500], ["M9", 569.580, 125.000], ["M9", 569.580, 127.500], ["M9", 569.580, 130.000], ["M9", 569.580, 132.500], ["M9", 569.580, 167.500], ["M9", 569.580, 170.000], ["M9", 569.580, 172.500], ["M9", 569.580, 175.000], ["M9", 569.580, 177.500], ["M9", 569.580, 180.000], ["M9", 569.580, 182.500], ["M9", 569.580, 217.500], ["M9", 569.580, 220.000], ["M9", 569.580, 222.500], ["M9", 569.580, 225.000], ["M9", 569.580, 227.500], ["M9", 569.580, 230.000], ["M9", 569.580, 232.500], ["M9", 569.580, 267.500], ["M9", 569.580, 270.000], ["M9", 569.580, 272.500], ["M9", 569.580, 275.000], ["M9", 569.580, 277.500], ["M9", 569.580, 280.000], ["M9", 569.580, 282.500], ["M9", 569.580, 317.500], ["M9", 569.580, 320.000], ["M9", 569.580, 322.500], ["M9", 569.580, 325.000], ["M9", 569.580, 327.500], ["M9", 569.580, 330.000], ["M9", 569.580, 332.500], ["M9", 619.580, 17.500], ["M9", 619.580, 20.000], ["M9", 619.580, 22.500], ["M9", 619.580, 25.000], ["M9", 619.580, 27.500], ["M9", 619.580, 30.000], ["M9", 619.580, 32.500], ["M9", 619.580, 67.500], ["M9", 619.580, 70.000], ["M9", 619.580, 72.500], ["M9", 619.580, 75.000], ["M9", 619.580, 77.500], ["M9", 619.580, 80.000], ["M9", 619.580, 82.500], ["M9", 619.580, 117.500], ["M9", 619.580, 120.000], ["M9", 619.580, 122.500], ["M9", 619.580, 125.000], ["M9", 619.580, 127.500], ["M9", 619.580, 130.000], ["M9", 619.580, 132.500], ["M9", 619.580, 167.500], ["M9", 619.580, 170.000], ["M9", 619.580, 172.500], ["M9", 619.580, 175.000], ["M9", 619.580, 177.500], ["M9", 619.580, 180.000], ["M9", 619.580, 182.500], ["M9", 619.580, 217.500], ["M9", 619.580, 220.000], ["M9", 619.580, 222.500], ["M9", 619.580, 225.000], ["M9", 619.580, 227.500], ["M9", 619.580, 230.000], ["M9", 619.580, 232.500], ["M9", 619.580, 267.500], ["M9", 619.580, 270.000], ["M9", 619.580, 272.500], ["M9", 619.580, 275.000], ["M9", 619.580, 277.500], ["M9", 619.580, 280.000], ["M9", 619.580, 282.500], ["M9", 619.580, 317.500], ["M9", 619.580, 320.000], ["M9", 619.580, 322.500], ["M9", 619.580, 325.000], ["M9", 619.580, 327.500], ["M9", 619.580, 330.000], ["M9", 619.580, 332.500], ["M9", 669.580, 17.500], ["M9", 669.580, 20.000], ["M9", 669.580, 22.500], ["M9", 669.580, 25.000], ["M9", 669.580, 27.500], ["M9", 669.580, 30.000], ["M9", 669.580, 32.500], ["M9", 669.580, 67.500], ["M9", 669.580, 70.000], ["M9", 669.580, 72.500], ["M9", 669.580, 75.000], ["M9", 669.580, 77.500], ["M9", 669.580, 80.000], ["M9", 669.580, 82.500], ["M9", 669.580, 117.500], ["M9", 669.580, 120.000], ["M9", 669.580, 122.500], ["M9", 669.580, 125.000], ["M9", 669.580, 127.500], ["M9", 669.580, 130.000], ["M9", 669.580, 132.500], ["M9", 669.580, 167.500], ["M9", 669.580, 170.000], ["M9", 669.580, 172.500], ["M9", 669.580, 175.000], ["M9", 669.580, 177.500], ["M9", 669.580, 180.000], ["M9", 669.580, 182.500], ["M9", 669.580, 217.500], ["M9", 669.580, 220.000], ["M9", 669.580, 222.500], ["M9", 669.580, 225.000], ["M9", 669.580, 227.500], ["M9", 669.580, 230.000], ["M9", 669.580, 232.500], ["M9", 669.580, 267.500], ["M9", 669.580, 270.000], ["M9", 669.580, 272.500], ["M9", 669.580, 275.000], ["M9", 669.580, 277.500], ["M9", 669.580, 280.000], ["M9", 669.580, 282.500], ["M9", 669.580, 317.500], ["M9", 669.580, 320.000], ["M9", 669.580, 322.500], ["M9", 669.580, 325.000], ["M9", 669.580, 327.500], ["M9", 669.580, 330.000], ["M9", 669.580, 332.500], ["M9", 719.580, 17.500], ["M9", 719.580, 20.000], ["M9", 719.580, 22.500], ["M9", 719.580, 25.000], ["M9", 719.580, 27.500], ["M9", 719.580, 30.000], ["M9", 719.580, 32.500], ["M9", 719.580, 67.500], ["M9", 719.580, 70.000], ["M9", 719.580, 72.500], ["M9", 719.580, 75.000], ["M9", 719.580, 77.500], ["M9", 719.580, 80.000], ["M9", 719.580, 82.500], ["M9", 719.580, 117.500], ["M9", 719.580, 120.000], ["M9", 719.580, 122.500], ["M9", 719.580, 125.000], ["M9", 719.580, 127.500], ["M9", 719.580, 130.000], ["M9", 719.580, 132.500], ["M9", 719.580, 167.500], ["M9", 719.580, 170.000], ["M9", 719.580, 172.500], ["M9", 719.580, 175.000], ["M9", 719.580, 177.500], ["M9", 719.580, 180.000], ["M9", 719.580, 182.500], ["M9", 719.580, 217.500], ["M9", 719.580, 220.000], ["M9", 719.580, 222.500], ["M9", 719.580, 225.000], ["M9", 719.580, 227.500], ["M9", 719.580, 230.000], ["M9", 719.580, 232.500], ["M9", 719.580, 267.500], ["M9", 719.580, 270.000], ["M9", 719.580, 272.500], ["M9", 719.580, 275.000], ["M9", 719.580, 277.500], ["M9", 719.580, 280.000], ["M9", 719.580, 282.500], ["M9", 719.580, 317.500], ["M9", 719.580, 320.000], ["M9", 719.580, 322.500], ["M9", 719.580, 325.000], ["M9", 719.580, 327.500], ["M9", 719.580, 330.000], ["M9", 719.580, 332.500]]
sources.VSS = [["M9", 7.080, 42.500], ["M9", 7.080, 45.000], ["M9", 7.080, 47.500], ["M9", 7.080, 50.000], ["M9", 7.080, 52.500], ["M9", 7.080, 55.000], ["M9", 7.080, 57.500], ["M9", 7.080, 92.500], ["M9", 7.080, 95.000], ["M9", 7.080, 97.500], ["M9", 7.080, 100.000], ["M9", 7.080, 102.500], ["M9", 7.080, 105.000], ["M9", 7.080, 107.500], ["M9", 7.080, 142.500], ["M9", 7.080, 145.000], ["M9", 7.080, 147.500], ["M9", 7.080, 150.000], ["M9", 7.080, 152.500], ["M9", 7.080, 155.000], ["M9", 7.080, 157.500], ["M9", 7.080, 192.500], ["M9", 7.080, 195.000], ["M9", 7.080, 197.500], ["M9", 7.080, 200.000], ["M9", 7.080, 202.500], ["M9", 7.080, 205.000], ["M9", 7.080, 207.500], ["M9", 7.080, 242.500], ["M9", 7.080, 245.000], ["M9", 7.080, 247.500], ["M9", 7.080, 250.000], ["M9", 7.080, 252.500], ["M9", 7.080, 255.000], ["M9", 7.080, 257.500], ["M9", 7.080, 292.500], ["M9", 7.080, 295.000], ["M9", 7.080, 297.500], ["M9", 7.080, 300.000], ["M9", 7.080, 302.500], ["M9", 7.080, 305.000], ["M9", 7.080, 307.500], ["M9", 7.080, 342.500], ["M9", 7.080, 345.000], ["M9", 7.080, 347.500], ["M9", 7.080, 350.000], ["M9", 7.080, 352.500], ["M9", 7.080, 355.000], ["M9", 7.080, 357.500], ["M9", 57.080, 42.500], ["M9", 57.080, 45.000], ["M9", 57.080, 47.500], ["M9", 57.080, 50.000], ["M9", 57.080, 52.500], ["M9", 57.080, 55.000], ["M9", 57.080, 57.500], ["M9", 57.080, 92.500], ["M9", 57.080, 95.000], ["M9", 57.080, 97.500], ["M9", 57.080, 100.000], ["M9", 57.080, 102.500], ["M9", 57.080, 105.000], ["M9", 57.080, 107.500], ["M9", 57.080, 142.500], ["M9", 57.080, 145.000], ["M9", 57.080, 147.500], ["M9", 57.080, 150.000], ["M9", 57.080, 152.500], ["M9", 57.080, 155.000], ["M9", 57.080, 157.500], ["M9", 57.080, 192.500], ["M9", 57.080, 195.000], ["M9", 57.080, 197.500], ["M9", 57.080, 200.000], ["M9", 57.080, 202.500], ["M9", 57.080, 205.000], ["M9", 57.080, 207.500], ["M9", 57.080, 242.500], ["M9", 57.080, 245.000], ["M9", 57.080, 247.500], ["M9", 57.080, 250.000], ["M9", 57.080, 252.500], ["M9", 57.080, 255.000], ["M9", 57.080, 257.500], ["M9", 57.080, 292.500], ["M9", 57.080, 295.000], ["M9", 57.080, 297.500], ["M9", 57.080, 300.000], ["M9", 57.080, 302.500], ["M9", 57.080, 305.000], ["M9", 57.080, 307.500], ["M9", 57.080, 342.500], ["M9", 57.080, 345.000], ["M9", 57.080, 347.500], ["M9", 57.080, 350.000], ["M9", 57.080, 352.500], ["M9", 57.080, 355.000], ["M9", 57.080, 357.500], ["M9", 107.080, 42.500], ["M9", 107.080, 45.000], ["M9", 107.080, 47.500], ["M9", 107.080, 50.000], ["M9", 107.080, 52.500], ["M9", 107.080, 55.000], ["M9", 107.080, 57.500], ["M9", 107.080, 92.500], ["M9", 107.080, 95.000], ["M9", 107.080, 97.500], ["M9", 107.080, 100.000], ["M9", 107.080, 102.500], ["M9", 107.080, 105.000], ["M9", 107.080, 107.500], ["M9", 107.080, 142.500], ["M9", 107.080, 145.000], ["M9", 107.080, 147.500], ["M9", 107.080, 150.000], ["M9", 107.080, 152.500], ["M9", 107.080, 155.000], ["M9", 107.080, 157.500], ["M9", 107.080, 192.500], ["M9", 107.080, 195.000], ["M9", 107.080, 197.500], ["M9", 107.080, 200.000], ["M9", 107.080, 202.500], ["M9", 107.080, 205.000], ["M9", 107.080, 207.500], ["M9", 107.080, 242.500], ["M9", 107.080, 245.000], ["M9", 107.080, 247.500], ["M9", 107.080, 250.000], ["M9", 107.080, 252.500], ["M9", 107.080, 255.000], ["M9", 107.080, 257.500], ["M9", 107.080, 292.500], ["M9", 107.080, 295.000], ["M9", 107.080, 297.500], ["M9", 107.080, 300.000], ["M9", 107.080, 302.500], ["M9", 107.080, 305.000], ["M9", 107.080, 307.500], ["M9", 107.080, 342.500], ["M9", 107.080, 345.000], ["M9", 107.080, 347.500], ["M9", 107.080, 350.000], ["M9", 107.080, 352.500], ["M9", 107.080, 355.000], ["M9", 107.080, 357.500], ["M9", 157.080, 42.500], ["M9", 157.080, 45.000], ["M9", 157.080, 47.500], ["M9", 157.080, 50.000], ["M9", 157.080, 52.500], ["M9", 157.080, 55.000], ["M9", 157.080, 57.500], ["M9", 157.080, 92.500], ["M9", 157.080, 95.000], ["M9", 157.080, 97.500], ["M9", 157.080, 100.000], ["M9", 157.080, 102.500], ["M9", 157.080, 105.000], ["M9", 157.080, 107.500], ["M9", 157.080, 142.500], ["M9", 157.080, 145.000], ["M9", 157.080, 147.500], ["M9", 157.080, 150.000], ["M9", 157.080, 152.500], ["M9", 157.080, 155.000], ["M9", 157.080, 157.500], ["M9", 157.080, 192.500], ["M9", 157.080, 195.000], ["M9", 157.080, 197.500], ["M9", 157.080, 200.000], ["M9", 157.080, 202.500], ["M9", 157.080, 205.000], ["M9", 157.080, 207.500], ["M9", 157.080, 242.500], ["M9", 157.080, 245.000], ["M9", 157.080, 247.500], ["M9", 157.080, 250.000], ["M9", 157.080, 252.500], ["M9", 157.080, 255.000], ["M9", 157.080, 257.500], ["M9", 157.080, 292.500], ["M9", 157.080, 295.000], ["M9", 157.080, 297.500], ["M9", 157.080, 300.000], ["M9", 157.080, 302.500], ["M9", 157.080, 305.000], ["M9", 157.080, 307.500], ["M9", 157.080, 342.500], ["M9", 157.080, 345.000], ["M9", 157.080, 347.500], ["M9", 157.080, 350.000], ["M9", 157.080, 352.500], ["M9", 157.080, 355.000], ["M9", 157.080, 357.500], ["M9", 207.080, 42.500], ["M9", 207.080, 45.000], ["M9", 207.080, 47.500], ["M9", 207.080, 50.000], ["M9", 207.080, 52.500], ["M9", 207.080, 55.000], ["M9", 207.080, 57.500], ["M9", 207.080, 92.500], ["M9", 207.080, 95.000], ["M9", 207.080, 97.500], ["M9", 207.080, 100.000], ["M9", 207.080, 102.500], ["M9", 207.080, 105.000], ["M9", 207.080, 107.500], ["M9", 207.080, 142.500], ["M9", 207.080, 145.000], ["M9", 207.080, 147.500], ["M9", 207.080, 150.000], ["M9", 207.080, 152.500], ["M9", 207.080, 155.000], ["M9", 207.080, 157.500], ["M9", 207.080, 192.500], ["M9", 207.080, 195.000], ["M9", 207.080, 197.500], ["M9", 207.080, 200.000], ["M9", 207.080, 202.500], ["M9", 207.080, 205.000], ["M9", 207.080, 207.500], ["M9", 207.080, 242.500], ["M9", 207.080, 245.000], ["M9", 207.080, 247.500], ["M9", 207.080, 250.000], ["M9", 207.080, 252.500], ["M9", 207.080, 255.000], ["M9", 207.080, 257.500], ["M9", 207.080, 292.500], ["M9", 207.080, 295.000], ["M9", 207.080, 297.500], ["M9", 207.080, 300.000], ["M9", 207.080, 302.500], ["M9", 207.080, 305.000], ["M9", 207.080, 307.500], ["M9", 207.080, 342.500], ["M9", 207.080, 345.000], ["M9", 207.080, 347.500], ["M9", 207.080, 350.000], ["M9", 207.080, 352.500], ["M9", 207.080, 355.000], ["M9", 207.080, 357.500], ["M9", 257.080, 42.500], ["M9", 257.080, 45.000], ["M9", 257.080, 47.500], ["M9", 257.080, 50.000], ["M9", 257.080, 52.500], ["M9", 257.080, 55.000], ["M9", 257.080, 57.500], ["M9", 257.080, 92.500], ["M9", 257.080, 95.000], ["M9", 257.080, 97.500], ["M9", 257.080, 100.000], ["M9", 257.080, 102.500], ["M9", 257.080, 105.000], ["M9", 257.080, 107.500], ["M9", 257.080, 142.500], ["M9", 257.080, 145.000], ["M9", 257.080, 147.500], ["M9", 257.080, 150.000], ["M9", 257.080, 152.500], ["M9", 257.080, 155.000], ["M9", 257.080, 157.500], ["M9", 257.080, 192.500], ["M9", 257.080, 195.000], ["M9", 257.080, 197.500], ["M9", 257.080, 200.000], ["M9", 257.080, 202.500], ["M9", 257.080, 205.000], ["M9", 257.080, 207.500], ["M9", 257.080, 242.500], ["M9", 257.080, 245.000], ["M9", 257.080, 247.500], ["M9", 257.080, 250.000], ["M9", 257.080, 252.500], ["M9", 257.080, 255.000], ["M9", 257.080, 257.500], ["M9", 257.080, 292.500], ["M9", 257.080, 295.000], ["M9", 257.080, 297.500], ["M9", 257.080, 300.000], ["M9", 257.080, 302.500], ["M9", 257.080, 305.000], ["M9", 257.080, 307.500], ["M9", 257.080, 342.500], ["M9", 257.080, 345.000], ["M9", 257.080, 347.500], ["M9", 257.080, 350.000], ["M9", 257.080, 352.500], ["M9", 257.080, 355.000], ["M9", 257.080, 357.500], ["M9", 307.080, 42.500], ["M9", 307.080, 45.000], ["M9", 307.080, 47.500], ["M9", 307.080, 50.000], ["M9", 307.080, 52.500], ["M9", 307.080, 55.000], ["M9", 307.080, 57.500], ["M9", 307.080, 92.500], ["M9", 307.080, 95.000], ["M9", 307.080, 97.500], ["M9", 307.080, 100.000], ["M9", 307.080, 102.500], ["M9", 307.080, 105.000], ["M9", 307.080, 107.500], ["M9", 307.080, 142.500], ["M9", 307.080, 145.000], ["M9", 307.080, 147.500], ["M9", 307.080, 150.000], ["M9", 307.080, 152.500], ["M9", 307.080, 155.000], ["M9", 307.080, 157.500], ["M9", 307.080, 192.500], ["M9", 307.080, 195.000], ["M9", 307.080, 197.500], ["M9", 307.080, 200.000], ["M9", 307.080, 202.500], ["M9", 307.080, 205.000], ["M9", 307.080, 207.500], ["M9", 307.080, 242.500], ["M9", 307.080, 245.000], ["M9", 307.080, 247.500], ["M9", 307.080, 250.000], ["M9", 307.080, 252.500], ["M9", 307.080, 255.000], ["M9", 307.080, 257.500], ["M9", 307.080, 292.500], ["M9", 307.080, 295.000], ["M9", 307.080, 297.500], ["M9", 307.080, 300.000], ["M9", 307.080, 302.500], ["M9", 307.080, 305.000], ["M9", 307.080, 307.500], ["M9", 307.080, 342.500], ["M9", 307.080, 345.000], ["M9", 307.080, 347.500], ["M9", 307.080, 350.000], ["M9", 307.080, 352.500], ["M9", 307.080, 355.000], ["M9", 307.080, 357.500], ["M9", 357.080, 42.500], ["M9", 357.080, 45.000], ["M9", 357.080, 47.500], ["M9", 357.080, 50.000], ["M9", 357.080, 52.500], ["M9", 357.080, 55.000], ["M9", 357.080, 57.500], ["M9", 357.080, 92.500], ["M9", 357.080, 95.000], ["M9", 357.080, 97.500], ["M9", 357.080, 100.000], ["M9", 357.080, 102.500], ["M9", 357.080, 105.000], ["M9", 357.080, 107.500], ["M9", 357.080, 142.500], ["M9", 357.080, 145.000], ["M9", 357.080, 147.500], ["M9", 357.080, 150.000], ["M9", 357.080, 152.500], ["M9", 357.080, 155.000], ["M9", 357.080, 157.500], ["M9", 357.080, 192.500], ["M9", 357.080, 195.000], ["M9", 357.080, 197.500], ["M9", 357.080, 200.000], ["M9", 357.080, 202.500], ["M9", 357.080, 205.000], ["M9", 357.080, 207.500], ["M9", 357.080, 242.500], ["M9", 357.080, 245.000], ["M9", 357.080, 247.500], ["M9", 357.080, 250.000], ["M9", 357.080, 252.500], ["M9", 357.080, 255.000], ["M9", 357.080, 257.500], ["M9", 357.080, 292.500], ["M9", 357.080, 295.000], ["M9", 357.080, 297.500], ["M9", 357.080, 300.000], ["M9", 357.080, 302.500], ["M9", 357.080, 305.000], ["M9", 357.080, 307.500], ["M9", 357.080, 342.500], ["M9", 357.080, 345.000], ["M9", 357.080, 347.500], ["M9", 357.080, 350.000], ["M9", 357.080, 352.500], ["M9", 357.080, 355.000], ["M9", 357.080, 357.500], ["M9", 407.080, 42.500], ["M9", 407.080, 45.000], ["M9", 407.080, 47.500], ["M9", 407.080, 50.000], ["M9", 407.080, 52.500], ["M9", 407.080, 55.000], ["M9", 407.080, 57.500], ["M9", 407.080, 92.500], ["M9", 407.080, 95.000], ["M9", 407.080, 97.500], ["M9", 407.080, 100.000], ["M9", 407.080, 102.500], ["M9", 407.080, 105.000], ["M9", 407.080, 107.500], ["M9", 407.080, 142.500], ["M9", 407.080, 145.000], ["M9", 407.080, 147.500], ["M9", 407.080, 150.000], ["M9", 407.080, 152.500], ["M9", 407.080, 155.000], ["M9", 407.080, 157.500], ["M9", 407.080, 192.500], ["M9", 407.080, 195.000], ["M9", 407.080, 197.500], ["M9", 407.080, 200.000], ["M9", 407.080, 202.500], ["M9", 407.080, 205.000], ["M9", 407.080, 207.500], ["M9", 407.080, 242.500], ["M9", 407.080, 245.000], ["M9", 407.080, 247.500], ["M9", 407.080, 250.000], ["M9", 407.080, 252.500], ["M9", 407.080, 255.000], ["M9", 407.080, 257.500], ["M9", 407.080, 292.500], ["M9", 407.080, 295.000], ["M9", 407.080, 297.500], ["M9", 407.080, 300.000], ["M9", 407.080, 302.500], ["M9", 407.080, 305.000], ["M9", 407.080, 307.500], ["M9", 407.080, 342.500], ["M9", 407.080, 345.000], ["M9", 407.080, 347.500], ["M9", 407.080, 350.000], ["M9", 407.080, 352.500], ["M9", 407.080, 355.000], ["M9", 407.080, 357.500], ["M9", 457.080, 42.500], ["M9", 457.080, 45.000], ["M9", 457.080, 47.500], ["M9", 457.080, 50.000], ["M9", 457.080, 52.500], ["M9", 457.080, 55.000], ["M9", 457.080, 57.500], ["M9", 457.080, 92.500], ["M9", 457.080, 95.000], ["M9", 457.080, 97.500], ["M9", 457.080, 100.000], ["M9", 457.080, 102.500], ["M9", 457.080, 105.000], ["M9", 457.080, 107.500], ["M9", 457.080, 142.500], ["M9", 457.080, 145.000], ["M9", 457.080, 147.500], ["M9", 457.080, 150.000], ["M9", 457.080, 152.500], ["M9", 457.080, 155.000], ["M9", 457.080, 157.500], ["M9", 457.080, 192.500], ["M9", 457.080, 195.000], ["M9", 457.080, 197.500], ["M9", 457.080, 200.000], ["M9", 457.080, 202.500], ["M9", 457.080, 205.000], ["M9", 457.080, 207.500], ["M9", 457.080, 242.500], ["M9", 457.080, 245.000], ["M9", 457.080, 247.500], ["M9", 457.080, 250.000], ["M9", 457.080, 252.500], ["M9", 457.080, 255.000], ["M9", 457.080, 257.500], ["M9", 457.080, 292.500], ["M9", 457.080, 295.000], ["M9", 457.080, 297.500], ["M9", 457.080, 300.000], ["M9", 457.080, 302.500], ["M9", 457.080, 305.000], ["M9", 457.080, 307.500], ["M9", 457.080, 342.500], ["M9", 457.080, 345.000], ["M9", 457.080, 347.500], ["M9", 457.080, 350.000], ["M9", 457.080, 352.500], ["M9", 457.080, 355.000], ["M9", 457.080, 357.500], ["M9", 507.080, 42.500], ["M9", 507.080, 45.000], ["M9", 507.080, 47.500], ["M9", 507.080, 50.000], ["M9", 507.080, 52.500], ["M9", 507.080, 55.000], ["M9", 507.080, 57.500], ["M9", 507.080, 92.500], ["M9", 507.080, 95.000], ["M9", 507.080, 97.500], ["M9", 507.080, 100.000], ["M9", 507.080, 102.500], ["M9", 507.080, 105.000], ["M9", 507.080, 107.500], ["M9", 507.080, 142.500], ["M9", 507.080, 145.000], ["M9", 507.080, 147.500], ["M9", 507.080, 150.000], ["M9", 507.080, 152.500], ["M9", 507.080, 155.000], ["M9", 507.080, 157.500], ["M9", 507.080, 192.500], ["M9", 507.080, 195.000], ["M9", 507.080, 197.500], ["M9", 507.080, 200.000], ["M9", 507.080, 202.500], ["M9", 507.080, 205.000], ["M9", 507.080, 207.500], ["M9", 507.080, 242.500], ["M9", 507.080, 245.000], ["M9", 507.080, 247.500], ["M9", 507.080, 250.000], ["M9", 507.080, 252.500], ["M9", 507.080, 255.000], ["M9", 507.080, 257.500], ["M9", 507.080, 292.500], ["M9", 507.080, 295.000], ["M9", 507.080, 297.500], ["M9", 507.080, 300.000], ["M9", 507.080, 302.500], ["M9", 507.080, 305.000], ["M9", 507.080, 307.500], ["M9", 507.080, 342.500], ["M9", 507.080, 345.000], ["M9", 507.080, 347.500], ["M9", 507.080, 350.000], ["M9", 507.080, 352.500], ["M9", 507.080, 355.000], ["M9", 507.080, 357.500], ["M9", 557.080, 42.500], ["M9", 557.080, 45.000], ["M9", 557.080, 47.500], ["M9", 557.080, 50.000], ["M9", 557.080, 52.500], ["M9", 557.080, 55.000], ["M9", 557.080, 57.500], ["M9", 557.080, 92.500], ["M9", 557.080, 95.000], ["M9", 557.080, 97.500], ["M9", 557.080, 100.000], ["M9", 557.080, 102.500], ["M9", 557.080, 105.000], ["M9", 557.080, 107.500], ["M9", 557.080, 142.500], ["M9", 557.080, 145.000], ["M9", 557.080, 147.500], ["M9", 557.080, 150.000], ["M9", 557.080, 152.500], ["M9", 557.080, 155.000], ["M9", 557.080, 157.500], ["M9", 557.080, 192.500], ["M9", 557.080, 195.000], ["M9", 557.080, 197.500], ["M9", 557.080, 200.000], ["M9", 557.080, 202.500], ["M9", 557.080, 205.000], ["M9", 557.080, 207.500], ["M9", 557.080, 242.500], ["M9", 557.080, 245.000], ["M9", 557.080, 247.500], ["M9", 557.080, 250.000], ["M9", 557.080, 252.500], ["M9", 557.080, 255.000], ["M9", 557.080, 257.500], ["M9", 557.080, 292.500], ["M9", 557.080, 295.000], ["M9", 557.080, 297.500], ["M9", 557.080, 300.000], ["M9", 557.080, 302.500], ["M9", 557.080, 305.000], ["M9", 557.080, 307.500], ["M9", 557.080, 342.500], ["M9", 557.080, 345.000], ["M9", 557.080, 347.500], ["M9", 557.080, 350.000], ["M9", 557.080, 352.500], ["M9", 557.080, 355.000], ["M9", 557.080, 357.500], ["M9", 607.080, 42.500], ["M9", 607.080, 45.000], ["M9", 607.080, 47.500], ["M9", 607.080, 50.000], ["M9", 607.080, 52.500], ["M9", 607.080, 55.000], ["M9", 607.080, 57.500], ["M9", 607.080, 92.500], ["M9", 607.080, 95.000], ["M9", 607.080, 97.500], ["M9", 607.080, 100.000], ["M9", 607.080, 102.500], ["M9", 607.080, 105.000], ["M9", 607.080, 107.500], ["M9", 607.080, 142.500], ["M9", 607.080, 145.000], ["M9", 607.080, 147.500], ["M9", 607.080, 150.000], ["M9", 607.080, 152.500], ["M9", 607.080, 155.000], ["M9", 607.080, 157.500], ["M9", 607.080, 192.500], ["M9", 607.080, 195.000], ["M9", 607.080, 197.500], ["M9", 607.080, 200.000], ["M9", 607.080, 202.500], ["M9", 607.080, 205.000], ["M9", 607.080, 207.500], ["M9", 607.080, 242.500], ["M9", 607.080, 245.000], ["M9", 607.080, 247.500], ["M9", 607.080, 250.000], ["M9", 607.080, 252.500], ["M9", 607.080, 255.000], ["M9", 607.080, 257.500], ["M9", 607.080, 292.500], ["M9", 607.080, 295.000], ["M9", 607.080, 297.500], ["M9", 607.080, 300.000], ["M9", 607.080, 302.500], ["M9", 607.080, 305.000], ["M9", 607.080, 307.500], ["M9", 607.080, 342.500], ["M9", 607.080, 345.000], ["M9", 607.080, 347.500], ["M9", 607.080, 350.000], ["M9", 607.080, 352.500], ["M9", 607.080, 355.000], ["M9", 607.080, 357.500], ["M9", 657.080, 42.500], ["M9", 657.080, 45.000], ["M9", 657.080, 47.500], ["M9", 657.080, 50.000], ["M9", 657.080, 52.500], ["M9", 657.080, 55.000], ["M9", 657.080, 57.500], ["M9", 657.080, 92.500], ["M9", 657.080, 95.000], ["M9", 657.080, 97.500], ["M9", 657.080, 100.000], ["M9", 657.080, 102.500], ["M9", 657.080, 105.000], ["M9", 657.080, 107.500], ["M9", 657.080, 142.500], ["M9", 657.080, 145.000], ["M9", 657.080, 147.500], ["M9", 657.080, 150.000], ["M9", 657.080, 152.500], ["M9", 657.080, 155.000], ["M9", 657.080, 157.500], ["M9", 657.080, 192.500], ["M9", 657.080, 195.000], ["M9", 657.080, 197.500], ["M9", 657.080, 200.000], ["M9", 657.080, 202.500], ["M9", 657.080, 205.000], ["M9", 657.080, 207.500], ["M9", 657.080, 242.500], ["M9", 657.080, 245.000], ["M9", 657.080, 247.500], ["M9", 657.080, 250.000], ["M9", 657.080, 252.500], ["M9", 657.080, 255.000], ["M9", 657.080, 257.500], ["M9", 657.080, 292.500], ["M9", 657.080, 295.000], ["M9", 657.080, 297.500], ["M9", 657.080, 300.000], ["M9", 657.080, 302.500], ["M9", 657.080, 305.000], ["M9", 657.080, 307.500], ["M9", 657.080, 342.500], ["M9", 657.080, 345.000], ["M9", 657.080, 347.500], ["M9", 657.080, 350.000], ["M9", 657.080, 352.500], ["M9", 657.080, 355.000], ["M9", 657.080, 357.500], ["M9", 707.080, 42.500], ["M9", 707.080, 45.000], ["M9", 707.080, 47.500], ["M9", 707.080, 50.000], ["M9", 707.080, 52.500], ["M9", 707.080, 55.000], ["M9", 707.080, 57.500], ["M9", 707.080, 92.500], ["M9", 707.080, 95.000], ["M9", 707.080, 97.500], ["M9", 707.080, 100.000], ["M9", 707.080, 102.500], ["M9", 707.080, 105.000], ["M9", 707.080, 107.500], ["M9", 707.080, 142.500], ["M9", 707.080, 145.000], ["M9", 707.080, 147.500], ["M9", 707.080, 150.000], ["M9", 707.080, 152.500], ["M9", 707.080, 155.000], ["M9", 707.080, 157.500], ["M9", 707.080, 192.500], ["M9", 707.080, 195.000], ["M9", 707.080, 197.500], ["M9", 707.080, 200.000], ["M9", 707.080, 202.500], ["M9", 707.080, 205.000], ["M9", 707.080, 207.500], ["M9", 707.080, 242.500], ["M9", 707.080, 245.000], ["M9", 707.080, 247.500], ["M9", 707.080, 250.000], ["M9", 707.080, 252.500], ["M9", 707.080, 255.000], ["M9", 707.080, 257.500], ["M9", 707.080, 292.500], ["M9", 707.080, 295.000], ["M9", 707.080, 297.500], ["M9", 707.080, 300.000], ["M9", 707.080, 302.500], ["M9", 707.080, 305.000], ["M9", 707.080, 307.500], ["M9", 707.080, 342.500], ["M9", 707.080, 345.000], ["M9", 707.080, 347.500], ["M9", 707.080, 350.000], ["M9", 707.080, 352.500], ["M9", 707.080, 355.000], ["M9", 707.080, 357.500]]
