# Bump feed points of the top's grid, as flow/tcb/pdn.tcl writes them to
# build/tcb/reports/bumps.toml; 'make check-bumps-tcb' compares the two.
[power]
sources.VDD = [["M9", 725.830, 17.500], ["M9", 725.830, 20.000], ["M9", 725.830, 22.500], ["M9", 725.830, 25.000], ["M9", 725.830, 27.500], ["M9", 725.830, 30.000], ["M9", 725.830, 32.500], ["M9", 725.830, 67.500], ["M9", 725.830, 70.000], ["M9", 725.830, 72.500], ["M9", 725.830, 75.000], ["M9", 725.830, 77.500], ["M9", 725.830, 80.000], ["M9", 725.830, 82.500], ["M9", 725.830, 117.500], ["M9", 725.830, 120.000], ["M9", 725.830, 122.500], ["M9", 725.830, 125.000], ["M9", 725.830, 127.500], ["M9", 725.830, 130.000], ["M9", 725.830, 132.500], ["M9", 725.830, 167.500], ["M9", 725.830, 170.000], ["M9", 725.830, 172.500], ["M9", 725.830, 175.000], ["M9", 725.830, 177.500], ["M9", 725.830, 180.000], ["M9", 725.830, 182.500], ["M9", 725.830, 217.500], ["M9", 725.830, 220.000], ["M9", 725.830, 222.500], ["M9", 725.830, 225.000], ["M9", 725.830, 227.500], ["M9", 725.830, 230.000], ["M9", 725.830, 232.500], ["M9", 725.830, 267.500], ["M9", 725.830, 270.000], ["M9", 725.830, 272.500], ["M9", 725.830, 275.000], ["M9", 725.830, 277.500], ["M9", 725.830, 280.000], ["M9", 725.830, 282.500], ["M9", 725.830, 317.500], ["M9", 725.830, 320.000], ["M9", 725.830, 322.500], ["M9", 725.830, 325.000], ["M9", 725.830, 327.500], ["M9", 725.830, 330.000], ["M9", 725.830, 332.500], ["M9", 675.830, 17.500], ["M9", 675.830, 20.000], ["M9", 675.830, 22.500], ["M9", 675.830, 25.000], ["M9", 675.830, 27.500], ["M9", 675.830, 30.000], ["M9", 675.830, 32.500], ["M9", 675.830, 67.500], ["M9", 675.830, 70.000], ["M9", 675.830, 72.500], ["M9", 675.830, 75.000], ["M9", 675.830, 77.500], ["M9", 675.830, 80.000], ["M9", 675.830, 82.500], ["M9", 675.830, 117.500], ["M9", 675.830, 120.000], ["M9", 675.830, 122.500], ["M9", 675.830, 125.000], ["M9", 675.830, 127.500], ["M9", 675.830, 130.000], ["M9", 675.830, 132.500], ["M9", 675.830, 167.500], ["M9", 675.830, 170.000], ["M9", 675.830, 172.500], ["M9", 675.830, 175.000], ["M9", 675.830, 177.500], ["M9", 675.830, 180.000], ["M9", 675.830, 182.500], ["M9", 675.830, 217.500], ["M9", 675.830, 220.000], ["M9", 675.830, 222.500], ["M9", 675.830, 225.000], ["M9", 675.830, 227.500], ["M9", 675.830, 230.000], ["M9", 675.830, 232.500], ["M9", 675.830, 267.500], ["M9", 675.830, 270.000], ["M9", 675.830, 272.500], ["M9", 675.830, 275.000], ["M9", 675.830, 277.500], ["M9", 675.830, 280.000], ["M9", 675.830, 282.500], ["M9", 675.830, 317.500], ["M9", 675.830, 320.000], ["M9", 675.830, 322.500], ["M9", 675.830, 325.000], ["M9", 675.830, 327.500], ["M9", 675.830, 330.000], ["M9", 675.830, 332.500], ["M9", 625.830, 17.500], ["M9", 625.830, 20.000], ["M9", 625.830, 22.500], ["M9", 625.830, 25.000], ["M9", 625.830, 27.500], ["M9", 625.830, 30.000], ["M9", 625.830, 32.500], ["M9", 625.830, 67.500], ["M9", 625.830, 70.000], ["M9", 625.830, 72.500], ["M9", 625.830, 75.000], ["M9", 625.830, 77.500], ["M9", 625.830, 80.000], ["M9", 625.830, 82.500], ["M9", 625.830, 117.500], ["M9", 625.830, 120.000], ["M9", 625.830, 122.500], ["M9", 625.830, 125.000], ["M9", 625.830, 127.500], ["M9", 625.830, 130.000], ["M9", 625.830, 132.500], ["M9", 625.830, 167.500], ["M9", 625.830, 170.000], ["M9", 625.830, 172.500], ["M9", 625.830, 175.000], ["M9", 625.830, 177.500], ["M9", 625.830, 180.000], ["M9", 625.830, 182.500], ["M9", 625.830, 217.500], ["M9", 625.830, 220.000], ["M9", 625.830, 222.500], ["M9", 625.830, 225.000], ["M9", 625.830, 227.500], ["M9", 625.830, 230.000], ["M9", 625.830, 232.500], ["M9", 625.830, 267.500], ["M9", 625.830, 270.000], ["M9", 625.830, 272.500], ["M9", 625.830, 275.000], ["M9", 625.830, 277.500], ["M9", 625.830, 280.000], ["M9", 625.830, 282.500], ["M9", 625.830, 317.500], ["M9", 625.830, 320.000], ["M9", 625.830, 322.500], ["M9", 625.830, 325.000], ["M9", 625.830, 327.500], ["M9", 625.830, 330.000], ["M9", 625.830, 332.500], ["M9", 575.830, 17.500], ["M9", 575.830, 20.000], ["M9", 575.830, 22.500], ["M9", 575.830, 25.000], ["M9", 575.830, 27.500], ["M9", 575.830, 30.000], ["M9", 575.830, 32.500], ["M9", 575.830, 67.500], ["M9", 575.830, 70.000], ["M9", 575.830, 72.500], ["M9", 575.830, 75.000], ["M9", 575.830, 77.500], ["M9", 575.830, 80.000], ["M9", 575.830, 82.500], ["M9", 575.830, 117.500], ["M9", 575.830, 120.000], ["M9", 575.830, 122.500], ["M9", 575.830, 125.000], ["M9", 575.830, 127.500], ["M9", 575.830, 130.000], ["M9", 575.830, 132.500], ["M9", 575.830, 167.500], ["M9", 575.830, 170.000], ["M9", 575.830, 172.500], ["M9", 575.830, 175.000], ["M9", 575.830, 177.500], ["M9", 575.830, 180.000], ["M9", 575.830, 182.500], ["M9", 575.830, 217.500], ["M9", 575.830, 220.000], ["M9", 575.830, 222.500], ["M9", 575.830, 225.000], ["M9", 575.830, 227.500], ["M9", 575.830, 230.000], ["M9", 575.830, 232.500], ["M9", 575.830, 267.500], ["M9", 575.830, 270.000], ["M9", 575.830, 272.500], ["M9", 575.830, 275.000], ["M9", 575.830, 277.500], ["M9", 575.830, 280.000], ["M9", 575.830, 282.500], ["M9", 575.830, 317.500], ["M9", 575.830, 320.000], ["M9", 575.830, 322.500], ["M9", 575.830, 325.000], ["M9", 575.830, 327.500], ["M9", 575.830, 330.000], ["M9", 575.830, 332.500], ["M9", 525.830, 17.500], ["M9", 525.830, 20.000], ["M9", 525.830, 22.500], ["M9", 525.830, 25.000], ["M9", 525.830, 27.500], ["M9", 525.830, 30.000], ["M9", 525.830, 32.500], ["M9", 525.830, 67.500], ["M9", 525.830, 70.000], ["M9", 525.830, 72.500], ["M9", 525.830, 75.000], ["M9", 525.830, 77.500], ["M9", 525.830, 80.000], ["M9", 525.830, 82.500], ["M9", 525.830, 117.500], ["M9", 525.830, 120.000], ["M9", 525.830, 122.500], ["M9", 525.830, 125.000], ["M9", 525.830, 127.500], ["M9", 525.830, 130.000], ["M9", 525.830, 132.500], ["M9", 525.830, 167.500], ["M9", 525.830, 170.000], ["M9", 525.830, 172.500], ["M9", 525.830, 175.000], ["M9", 525.830, 177.500], ["M9", 525.830, 180.000], ["M9", 525.830, 182.500], ["M9", 525.830, 217.500], ["M9", 525.830, 220.000], ["M9", 525.830, 222.500], ["M9", 525.830, 225.000], ["M9", 525.830, 227.500], ["M9", 525.830, 230.000], ["M9", 525.830, 232.500], ["M9", 525.830, 267.500], ["M9", 525.830, 270.000], ["M9", 525.830, 272.500], ["M9", 525.830, 275.000], ["M9", 525.830, 277.500], ["M9", 525.830, 280.000], ["M9", 525.830, 282.500], ["M9", 525.830, 317.500], ["M9", 525.830, 320.000], ["M9", 525.830, 322.500], ["M9", 525.830, 325.000], ["M9", 525.830, 327.500], ["M9", 525.830, 330.000], ["M9", 525.830, 332.500], ["M9", 475.830, 17.500], ["M9", 475.830, 20.000], ["M9", 475.830, 22.500], ["M9", 475.830, 25.000], ["M9", 475.830, 27.500], ["M9", 475.830, 30.000], ["M9", 475.830, 32.500], ["M9", 475.830, 67.500], ["M9", 475.830, 70.000], ["M9", 475.830, 72.500], ["M9", 475.830, 75.000], ["M9", 475.830, 77.500], ["M9", 475.830, 80.000], ["M9", 475.830, 82.500], ["M9", 475.830, 117.500], ["M9", 475.830, 120.000], ["M9", 475.830, 122.500], ["M9", 475.830, 125.000], ["M9", 475.830, 127.500], ["M9", 475.830, 130.000], ["M9", 475.830, 132.500], ["M9", 475.830, 167.500], ["M9", 475.830, 170.000], ["M9", 475.830, 172.500], ["M9", 475.830, 175.000], ["M9", 475.830, 177.500], ["M9", 475.830, 180.000], ["M9", 475.830, 182.500], ["M9", 475.830, 217.500], ["M9", 475.830, 220.000], ["M9", 475.830, 222.500], ["M9", 475.830, 225.000], ["M9", 475.830, 227.500], ["M9", 475.830, 230.000], ["M9", 475.830, 232.500], ["M9", 475.830, 267.500], ["M9", 475.830, 270.000], ["M9", 475.830, 272.500], ["M9", 475.830, 275.000], ["M9", 475.830, 277.500], ["M9", 475.830, 280.000], ["M9", 475.830, 282.500], ["M9", 475.830, 317.500], ["M9", 475.830, 320.000], ["M9", 475.830, 322.500], ["M9", 475.830, 325.000], ["M9", 475.830, 327.500], ["M9", 475.830, 330.000], ["M9", 475.830, 332.500], ["M9", 425.830, 17.500], ["M9", 425.830, 20.000], ["M9", 425.830, 22.500], ["M9", 425.830, 25.000], ["M9", 425.830, 27.500], ["M9", 425.830, 30.000], ["M9", 425.830, 32.500], ["M9", 425.830, 67.500], ["M9", 425.830, 70.000], ["M9", 425.830, 72.500], ["M9", 425.830, 75.000], ["M9", 425.830, 77.500], ["M9", 425.830, 80.000], ["M9", 425.830, 82.500], ["M9", 425.830, 117.500], ["M9", 425.830, 120.000], ["M9", 425.830, 122.500], ["M9", 425.830, 125.000], ["M9", 425.830, 127.500], ["M9", 425.830, 130.000], ["M9", 425.830, 132.500], ["M9", 425.830, 167.500], ["M9", 425.830, 170.000], ["M9", 425.830, 172.500], ["M9", 425.830, 175.000], ["M9", 425.830, 177.500], ["M9", 425.830, 180.000], ["M9", 425.830, 182.500], ["M9", 425.830, 217.500], ["M9", 425.830, 220.000], ["M9", 425.830, 222.500], ["M9", 425.830, 225.000], ["M9", 425.830, 227.500], ["M9", 425.830, 230.000], ["M9", 425.830, 232.500], ["M9", 425.830, 267.500], ["M9", 425.830, 270.000], ["M9", 425.830, 272.500], ["M9", 425.830, 275.000], ["M9", 425.830, 277.500], ["M9", 425.830, 280.000], ["M9", 425.830, 282.500], ["M9", 425.830, 317.500], ["M9", 425.830, 320.000], ["M9", 425.830, 322.500], ["M9", 425.830, 325.000], ["M9", 425.830, 327.500], ["M9", 425.830, 330.000], ["M9", 425.830, 332.500], ["M9", 375.830, 17.500], ["M9", 375.830, 20.000], ["M9", 375.830, 22.500], ["M9", 375.830, 25.000], ["M9", 375.830, 27.500], ["M9", 375.830, 30.000], ["M9", 375.830, 32.500], ["M9", 375.830, 67.500], ["M9", 375.830, 70.000], ["M9", 375.830, 72.500], ["M9", 375.830, 75.000], ["M9", 375.830, 77.500], ["M9", 375.830, 80.000], ["M9", 375.830, 82.500], ["M9", 375.830, 117.500], ["M9", 375.830, 120.000], ["M9", 375.830, 122.500], ["M9", 375.830, 125.000], ["M9", 375.830, 127.500], ["M9", 375.830, 130.000], ["M9", 375.830, 132.500], ["M9", 375.830, 167.500], ["M9", 375.830, 170.000], ["M9", 375.830, 172.500], ["M9", 375.830, 175.000], ["M9", 375.830, 177.500], ["M9", 375.830, 180.000], ["M9", 375.830, 182.500], ["M9", 375.830, 217.500], ["M9", 375.830, 220.000], ["M9", 375.830, 222.500], ["M9", 375.830, 225.000], ["M9", 375.830, 227.500], ["M9", 375.830, 230.000], ["M9", 375.830, 232.500], ["M9", 375.830, 267.500], ["M9", 375.830, 270.000], ["M9", 375.830, 272.500], ["M9", 375.830, 275.000], ["M9", 375.830, 277.500], ["M9", 375.830, 280.000], ["M9", 375.830, 282.500], ["M9", 375.830, 317.500], ["M9", 375.830, 320.000], ["M9", 375.830, 322.500], ["M9", 375.830, 325.000], ["M9", 375.830, 327.500], ["M9", 375.830, 330.000], ["M9", 375.830, 332.500], ["M9", 325.830, 17.500], ["M9", 325.830, 20.000], ["M9", 325.830, 22.500], ["M9", 325.830, 25.000], ["M9", 325.830, 27.500], ["M9", 325.830, 30.000], ["M9", 325.830, 32.500], ["M9", 325.830, 67.500], ["M9", 325.830, 70.000], ["M9", 325.830, 72.500], ["M9", 325.830, 75.000], ["M9", 325.830, 77.500], ["M9", 325.830, 80.000], ["M9", 325.830, 82.500], ["M9", 325.830, 117.500], ["M9", 325.830, 120.000], ["M9", 325.830, 122.500], ["M9", 325.830, 125.000], ["M9", 325.830, 127.500], ["M9", 325.830, 130.000], ["M9", 325.830, 132.500], ["M9", 325.830, 167.500], ["M9", 325.830, 170.000], ["M9", 325.830, 172.500], ["M9", 325.830, 175.000], ["M9", 325.830, 177.500], ["M9", 325.830, 180.000], ["M9", 325.830, 182.500], ["M9", 325.830, 217.500], ["M9", 325.830, 220.000], ["M9", 325.830, 222.500], ["M9", 325.830, 225.000], ["M9", 325.830, 227.500], ["M9", 325.830, 230.000], ["M9", 325.830, 232.500], ["M9", 325.830, 267.500], ["M9", 325.830, 270.000], ["M9", 325.830, 272.500], ["M9", 325.830, 275.000], ["M9", 325.830, 277.500], ["M9", 325.830, 280.000], ["M9", 325.830, 282.500], ["M9", 325.830, 317.500], ["M9", 325.830, 320.000], ["M9", 325.830, 322.500], ["M9", 325.830, 325.000], ["M9", 325.830, 327.500], ["M9", 325.830, 330.000], ["M9", 325.830, 332.500], ["M9", 275.830, 17.500], ["M9", 275.830, 20.000], ["M9", 275.830, 22.500], ["M9", 275.830, 25.000], ["M9", 275.830, 27.500], ["M9", 275.830, 30.000], ["M9", 275.830, 32.500], ["M9", 275.830, 67.500], ["M9", 275.830, 70.000], ["M9", 275.830, 72.500], ["M9", 275.830, 75.000], ["M9", 275.830, 77.500], ["M9", 275.830, 80.000], ["M9", 275.830, 82.500], ["M9", 275.830, 117.500], ["M9", 275.830, 120.000], ["M9", 275.830, 122.500], ["M9", 275.830, 125.000], ["M9", 275.830, 127.500], ["M9", 275.830, 130.000], ["M9", 275.830, 132.500], ["M9", 275.830, 167.500], ["M9", 275.830, 170.000], ["M9", 275.830, 172.500], ["M9", 275.830, 175.000], ["M9", 275.830, 177.500], ["M9", 275.830, 180.000], ["M9", 275.830, 182.500], ["M9", 275.830, 217.500], ["M9", 275.830, 220.000], ["M9", 275.830, 222.500], ["M9", 275.830, 225.000], ["M9", 275.830, 227.500], ["M9", 275.830, 230.000], ["M9", 275.830, 232.500], ["M9", 275.830, 267.500], ["M9", 275.830, 270.000], ["M9", 275.830, 272.500], ["M9", 275.830, 275.000], ["M9", 275.830, 277.500], ["M9", 275.830, 280.000], ["M9", 275.830, 282.500], ["M9", 275.830, 317.500], ["M9", 275.830, 320.000], ["M9", 275.830, 322.500], ["M9", 275.830, 325.000], ["M9", 275.830, 327.500], ["M9", 275.830, 330.000], ["M9", 275.830, 332.500], ["M9", 225.830, 17.500], ["M9", 225.830, 20.000], ["M9", 225.830, 22.500], ["M9", 225.830, 25.000], ["M9", 225.830, 27.500], ["M9", 225.830, 30.000], ["M9", 225.830, 32.500], ["M9", 225.830, 67.500], ["M9", 225.830, 70.000], ["M9", 225.830, 72.500], ["M9", 225.830, 75.000], ["M9", 225.830, 77.500], ["M9", 225.830, 80.000], ["M9", 225.830, 82.500], ["M9", 225.830, 117.500], ["M9", 225.830, 120.000], ["M9", 225.830, 122.500], ["M9", 225.830, 125.000], ["M9", 225.830, 127.500], ["M9", 225.830, 130.000], ["M9", 225.830, 132.500], ["M9", 225.830, 167.500], ["M9", 225.830, 170.000], ["M9", 225.830, 172.500], ["M9", 225.830, 175.000], ["M9", 225.830, 177.500], ["M9", 225.830, 180.000], ["M9", 225.830, 182.500], ["M9", 225.830, 217.500], ["M9", 225.830, 220.000], ["M9", 225.830, 222.500], ["M9", 225.830, 225.000], ["M9", 225.830, 227.500], ["M9", 225.830, 230.000], ["M9", 225.830, 232.500], ["M9", 225.830, 267.500], ["M9", 225.830, 270.000], ["M9", 225.830, 272.500], ["M9", 225.830, 275.000], ["M9", 225.830, 277.500], ["M9", 225.830, 280.000], ["M9", 225.830, 282.500], ["M9", 225.830, 317.500], ["M9", 225.830, 320.000], ["M9", 225.830, 322.500], ["M9", 225.830, 325.000], ["M9", 225.830, 327.500], ["M9", 225.830, 330.000], ["M9", 225.830, 332.500], ["M9", 175.830, 17.500], ["M9", 175.830, 20.000], ["M9", 175.830, 22.500], ["M9", 175.830, 25.000], ["M9", 175.830, 27.500], ["M9", 175.830, 30.000], ["M9", 175.830, 32.500], ["M9", 175.830, 67.500], ["M9", 175.830, 70.000], ["M9", 175.830, 72.500], ["M9", 175.830, 75.000], ["M9", 175.830, 77.500], ["M9", 175.830, 80.000], ["M9", 175.830, 82.500], ["M9", 175.830, 117.500], ["M9", 175.830, 120.000], ["M9", 175.830, 122.500], ["M9", 175.830, 125.000], ["M9", 175.830, 127.500], ["M9", 175.830, 130.000], ["M9", 175.830, 132.500], ["M9", 175.830, 167.500], ["M9", 175.830, 170.000], ["M9", 175.830, 172.500], ["M9", 175.830, 175.000], ["M9", 175.830, 177.500], ["M9", 175.830, 180.000], ["M9", 175.830, 182.500], ["M9", 175.830, 217.500], ["M9", 175.830, 220.000], ["M9", 175.830, 222.500], ["M9", 175.830, 225.000], ["M9", 175.830, 227.500], ["M9", 175.830, 230.000], ["M9", 175.830, 232.500], ["M9", 175.830, 267.500], ["M9", 175.830, 270.000], ["M9", 175.830, 272.500], ["M9", 175.830, 275.000], ["M9", 175.830, 277.500], ["M9", 175.830, 280.000], ["M9", 175.830, 282.500], ["M9", 175.830, 317.500], ["M9", 175.830, 320.000], ["M9", 175.830, 322.500], ["M9", 175.830, 325.000], ["M9", 175.830, 327.500], ["M9", 175.830, 330.000], ["M9", 175.830, 332.500], ["M9", 125.830, 17.500], ["M9", 125.830, 20.000], ["M9", 125.830, 22.500], ["M9", 125.830, 25.000], ["M9", 125.830, 27.500], ["M9", 125.830, 30.000], ["M9", 125.830, 32.500], ["M9", 125.830, 67.500], ["M9", 125.830, 70.000], ["M9", 125.830, 72.500], ["M9", 125.830, 75.000], ["M9", 125.830, 77.500], ["M9", 125.830, 80.000], ["M9", 125.830, 82.500], ["M9", 125.830, 117.500], ["M9", 125.830, 120.000], ["M9", 125.830, 122.500], ["M9", 125.830, 125.000], ["M9", 125.830, 127.500], ["M9", 125.830, 130.000], ["M9", 125.830, 132.500], ["M9", 125.830, 167.500], ["M9", 125.830, 170.000], ["M9", 125.830, 172.500], ["M9", 125.830, 175.000], ["M9", 125.830, 177.500], ["M9", 125.830, 180.000], ["M9", 125.830, 182.500], ["M9", 125.830, 217.500], ["M9", 125.830, 220.000], ["M9", 125.830, 222.500], ["M9", 125.830, 225.000], ["M9", 125.830, 227.500], ["M9", 125.830, 230.000], ["M9", 125.830, 232.500], ["M9", 125.830, 267.500], ["M9", 125.830, 270.000], ["M9", 125.830, 272.500], ["M9", 125.830, 275.000], ["M9", 125.830, 277.500], ["M9", 125.830, 280.000], ["M9", 125.830, 282.500], ["M9", 125.830, 317.500], ["M9", 125.830, 320.000], ["M9", 125.830, 322.500], ["M9", 125.830, 325.000], ["M9", 125.830, 327.500], ["M9", 125.830, 330.000], ["M9", 125.830, 332.500], ["M9", 75.830, 17.500], ["M9", 75.830, 20.000], ["M9", 75.830, 22.500], ["M9", 75.830, 25.000], ["M9", 75.830, 27.500], ["M9", 75.830, 30.000], ["M9", 75.830, 32.500], ["M9", 75.830, 67.500], ["M9", 75.830, 70.000], ["M9", 75.830, 72.500], ["M9", 75.830, 75.000], ["M9", 75.830, 77.500], ["M9", 75.830, 80.000], ["M9", 75.830, 82.500], ["M9", 75.830, 117.500], ["M9", 75.830, 120.000], ["M9", 75.830, 122.500], ["M9", 75.830, 125.000], ["M9", 75.830, 127.500], ["M9", 75.830, 130.000], ["M9", 75.830, 132.500], ["M9", 75.830, 167.500], ["M9", 75.830, 170.000], ["M9", 75.830, 172.500], ["M9", 75.830, 175.000], ["M9", 75.830, 177.500], ["M9", 75.830, 180.000], ["M9", 75.830, 182.500], ["M9", 75.830, 217.500], ["M9", 75.830, 220.000], ["M9", 75.830, 222.500], ["M9", 75.830, 225.000], ["M9", 75.830, 227.500], ["M9", 75.830, 230.000], ["M9", 75.830, 232.500], ["M9", 75.830, 267.500], ["M9", 75.830, 270.000], ["M9", 75.830, 272.500], ["M9", 75.830, 275.000], ["M9", 75.830, 277.500], ["M9", 75.830, 280.000], ["M9", 75.830, 282.500], ["M9", 75.830, 317.500], ["M9", 75.830, 320.000], ["M9", 75.830, 322.500], ["M9", 75.830, 325.000], ["M9", 75.830, 327.500], ["M9", 75.830, 330.000], ["M9", 75.830, 332.500], ["M9", 25.830, 17.500], ["M9", 25.830, 20.000], ["M9", 25.830, 22.500], ["M9", 25.830, 25.000], ["M9", 25.830, 27.500], ["M9", 25.830, 30.000], ["M9", 25.830, 32.500], ["M9", 25.830, 67.500], ["M9", 25.830, 70.000], ["M9", 25.830, 72.500], ["M9", 25.830, 75.000], ["M9", 25.830, 77.500], ["M9", 25.830, 80.000], ["M9", 25.830, 82.500], ["M9", 25.830, 117.500], ["M9", 25.830, 120.000], ["M9", 25.830, 122.500], ["M9", 25.830, 125.000], ["M9", 25.830, 127.500], ["M9", 25.830, 130.000], ["M9", 25.830, 132.500], ["M9", 25.830, 167.500], ["M9", 25.830, 170.000], ["M9", 25.830, 172.500], ["M9", 25.830, 175.000], ["M9", 25.830, 177.500], ["M9", 25.830, 180.000], ["M9", 25.830, 182.500], ["M9", 25.830, 217.500], ["M9", 25.830, 220.000], ["M9", 25.830, 222.500], ["M9", 25.830, 225.000], ["M9", 25.830, 227.500], ["M9", 25.830, 230.000], ["M9", 25.830, 232.500], ["M9", 25.830, 267.500], ["M9", 25.830, 270.000], ["M9", 25.830, 272.500], ["M9", 25.830, 275.000], ["M9", 25.830, 277.500], ["M9", 25.830, 280.000], ["M9", 25.830, 282.500], ["M9", 25.830, 317.500], ["M9", 25.830, 320.000], ["M9", 25.830, 322.500], ["M9", 25.830, 325.000], ["M9", 25.830, 327.500], ["M9", 25.830, 330.000], ["M9", 25.830, 332.500]]
sources.VSS = [["M9", 732.080, 42.500], ["M9", 732.080, 45.000], ["M9", 732.080, 47.500], ["M9", 732.080, 50.000], ["M9", 732.080, 52.500], ["M9", 732.080, 55.000], ["M9", 732.080, 57.500], ["M9", 732.080, 92.500], ["M9", 732.080, 95.000], ["M9", 732.080, 97.500], ["M9", 732.080, 100.000], ["M9", 732.080, 102.500], ["M9", 732.080, 105.000], ["M9", 732.080, 107.500], ["M9", 732.080, 142.500], ["M9", 732.080, 145.000], ["M9", 732.080, 147.500], ["M9", 732.080, 150.000], ["M9", 732.080, 152.500], ["M9", 732.080, 155.000], ["M9", 732.080, 157.500], ["M9", 732.080, 192.500], ["M9", 732.080, 195.000], ["M9", 732.080, 197.500], ["M9", 732.080, 200.000], ["M9", 732.080, 202.500], ["M9", 732.080, 205.000], ["M9", 732.080, 207.500], ["M9", 732.080, 242.500], ["M9", 732.080, 245.000], ["M9", 732.080, 247.500], ["M9", 732.080, 250.000], ["M9", 732.080, 252.500], ["M9", 732.080, 255.000], ["M9", 732.080, 257.500], ["M9", 732.080, 292.500], ["M9", 732.080, 295.000], ["M9", 732.080, 297.500], ["M9", 732.080, 300.000], ["M9", 732.080, 302.500], ["M9", 732.080, 305.000], ["M9", 732.080, 307.500], ["M9", 732.080, 342.500], ["M9", 732.080, 345.000], ["M9", 732.080, 347.500], ["M9", 732.080, 350.000], ["M9", 732.080, 352.500], ["M9", 732.080, 355.000], ["M9", 732.080, 357.500], ["M9", 682.080, 42.500], ["M9", 682.080, 45.000], ["M9", 682.080, 47.500], ["M9", 682.080, 50.000], ["M9", 682.080, 52.500], ["M9", 682.080, 55.000], ["M9", 682.080, 57.500], ["M9", 682.080, 92.500], ["M9", 682.080, 95.000], ["M9", 682.080, 97.500], ["M9", 682.080, 100.000], ["M9", 682.080, 102.500], ["M9", 682.080, 105.000], ["M9", 682.080, 107.500], ["M9", 682.080, 142.500], ["M9", 682.080, 145.000], ["M9", 682.080, 147.500], ["M9", 682.080, 150.000], ["M9", 682.080, 152.500], ["M9", 682.080, 155.000], ["M9", 682.080, 157.500], ["M9", 682.080, 192.500], ["M9", 682.080, 195.000], ["M9", 682.080, 197.500], ["M9", 682.080, 200.000], ["M9", 682.080, 202.500], ["M9", 682.080, 205.000], ["M9", 682.080, 207.500], ["M9", 682.080, 242.500], ["M9", 682.080, 245.000], ["M9", 682.080, 247.500], ["M9", 682.080, 250.000], ["M9", 682.080, 252.500], ["M9", 682.080, 255.000], ["M9", 682.080, 257.500], ["M9", 682.080, 292.500], ["M9", 682.080, 295.000], ["M9", 682.080, 297.500], ["M9", 682.080, 300.000], ["M9", 682.080, 302.500], ["M9", 682.080, 305.000], ["M9", 682.080, 307.500], ["M9", 682.080, 342.500], ["M9", 682.080, 345.000], ["M9", 682.080, 347.500], ["M9", 682.080, 350.000], ["M9", 682.080, 352.500], ["M9", 682.080, 355.000], ["M9", 682.080, 357.500], ["M9", 632.080, 42.500], ["M9", 632.080, 45.000], ["M9", 632.080, 47.500], ["M9", 632.080, 50.000], ["M9", 632.080, 52.500], ["M9", 632.080, 55.000], ["M9", 632.080, 57.500], ["M9", 632.080, 92.500], ["M9", 632.080, 95.000], ["M9", 632.080, 97.500], ["M9", 632.080, 100.000], ["M9", 632.080, 102.500], ["M9", 632.080, 105.000], ["M9", 632.080, 107.500], ["M9", 632.080, 142.500], ["M9", 632.080, 145.000], ["M9", 632.080, 147.500], ["M9", 632.080, 150.000], ["M9", 632.080, 152.500], ["M9", 632.080, 155.000], ["M9", 632.080, 157.500], ["M9", 632.080, 192.500], ["M9", 632.080, 195.000], ["M9", 632.080, 197.500], ["M9", 632.080, 200.000], ["M9", 632.080, 202.500], ["M9", 632.080, 205.000], ["M9", 632.080, 207.500], ["M9", 632.080, 242.500], ["M9", 632.080, 245.000], ["M9", 632.080, 247.500], ["M9", 632.080, 250.000], ["M9", 632.080, 252.500], ["M9", 632.080, 255.000], ["M9", 632.080, 257.500], ["M9", 632.080, 292.500], ["M9", 632.080, 295.000], ["M9", 632.080, 297.500], ["M9", 632.080, 300.000], ["M9", 632.080, 302.500], ["M9", 632.080, 305.000], ["M9", 632.080, 307.500], ["M9", 632.080, 342.500], ["M9", 632.080, 345.000], ["M9", 632.080, 347.500], ["M9", 632.080, 350.000], ["M9", 632.080, 352.500], ["M9", 632.080, 355.000], ["M9", 632.080, 357.500], ["M9", 582.080, 42.500], ["M9", 582.080, 45.000], ["M9", 582.080, 47.500], ["M9", 582.080, 50.000], ["M9", 582.080, 52.500], ["M9", 582.080, 55.000], ["M9", 582.080, 57.500], ["M9", 582.080, 92.500], ["M9", 582.080, 95.000], ["M9", 582.080, 97.500], ["M9", 582.080, 100.000], ["M9", 582.080, 102.500], ["M9", 582.080, 105.000], ["M9", 582.080, 107.500], ["M9", 582.080, 142.500], ["M9", 582.080, 145.000], ["M9", 582.080, 147.500], ["M9", 582.080, 150.000], ["M9", 582.080, 152.500], ["M9", 582.080, 155.000], ["M9", 582.080, 157.500], ["M9", 582.080, 192.500], ["M9", 582.080, 195.000], ["M9", 582.080, 197.500], ["M9", 582.080, 200.000], ["M9", 582.080, 202.500], ["M9", 582.080, 205.000], ["M9", 582.080, 207.500], ["M9", 582.080, 242.500], ["M9", 582.080, 245.000], ["M9", 582.080, 247.500], ["M9", 582.080, 250.000], ["M9", 582.080, 252.500], ["M9", 582.080, 255.000], ["M9", 582.080, 257.500], ["M9", 582.080, 292.500], ["M9", 582.080, 295.000], ["M9", 582.080, 297.500], ["M9", 582.080, 300.000], ["M9", 582.080, 302.500], ["M9", 582.080, 305.000], ["M9", 582.080, 307.500], ["M9", 582.080, 342.500], ["M9", 582.080, 345.000], ["M9", 582.080, 347.500], ["M9", 582.080, 350.000], ["M9", 582.080, 352.500], ["M9", 582.080, 355.000], ["M9", 582.080, 357.500], ["M9", 532.080, 42.500], ["M9", 532.080, 45.000], ["M9", 532.080, 47.500], ["M9", 532.080, 50.000], ["M9", 532.080, 52.500], ["M9", 532.080, 55.000], ["M9", 532.080, 57.500], ["M9", 532.080, 92.500], ["M9", 532.080, 95.000], ["M9", 532.080, 97.500], ["M9", 532.080, 100.000], ["M9", 532.080, 102.500], ["M9", 532.080, 105.000], ["M9", 532.080, 107.500], ["M9", 532.080, 142.500], ["M9", 532.080, 145.000], ["M9", 532.080, 147.500], ["M9", 532.080, 150.000], ["M9", 532.080, 152.500], ["M9", 532.080, 155.000], ["M9", 532.080, 157.500], ["M9", 532.080, 192.500], ["M9", 532.080, 195.000], ["M9", 532.080, 197.500], ["M9", 532.080, 200.000], ["M9", 532.080, 202.500], ["M9", 532.080, 205.000], ["M9", 532.080, 207.500], ["M9", 532.080, 242.500], ["M9", 532.080, 245.000], ["M9", 532.080, 247.500], ["M9", 532.080, 250.000], ["M9", 532.080, 252.500], ["M9", 532.080, 255.000], ["M9", 532.080, 257.500], ["M9", 532.080, 292.500], ["M9", 532.080, 295.000], ["M9", 532.080, 297.500], ["M9", 532.080, 300.000], ["M9", 532.080, 302.500], ["M9", 532.080, 305.000], ["M9", 532.080, 307.500], ["M9", 532.080, 342.500], ["M9", 532.080, 345.000], ["M9", 532.080, 347.500], ["M9", 532.080, 350.000], ["M9", 532.080, 352.500], ["M9", 532.080, 355.000], ["M9", 532.080, 357.500], ["M9", 482.080, 42.500], ["M9", 482.080, 45.000], ["M9", 482.080, 47.500], ["M9", 482.080, 50.000], ["M9", 482.080, 52.500], ["M9", 482.080, 55.000], ["M9", 482.080, 57.500], ["M9", 482.080, 92.500], ["M9", 482.080, 95.000], ["M9", 482.080, 97.500], ["M9", 482.080, 100.000], ["M9", 482.080, 102.500], ["M9", 482.080, 105.000], ["M9", 482.080, 107.500], ["M9", 482.080, 142.500], ["M9", 482.080, 145.000], ["M9", 482.080, 147.500], ["M9", 482.080, 150.000], ["M9", 482.080, 152.500], ["M9", 482.080, 155.000], ["M9", 482.080, 157.500], ["M9", 482.080, 192.500], ["M9", 482.080, 195.000], ["M9", 482.080, 197.500], ["M9", 482.080, 200.000], ["M9", 482.080, 202.500], ["M9", 482.080, 205.000], ["M9", 482.080, 207.500], ["M9", 482.080, 242.500], ["M9", 482.080, 245.000], ["M9", 482.080, 247.500], ["M9", 482.080, 250.000], ["M9", 482.080, 252.500], ["M9", 482.080, 255.000], ["M9", 482.080, 257.500], ["M9", 482.080, 292.500], ["M9", 482.080, 295.000], ["M9", 482.080, 297.500], ["M9", 482.080, 300.000], ["M9", 482.080, 302.500], ["M9", 482.080, 305.000], ["M9", 482.080, 307.500], ["M9", 482.080, 342.500], ["M9", 482.080, 345.000], ["M9", 482.080, 347.500], ["M9", 482.080, 350.000], ["M9", 482.080, 352.500], ["M9", 482.080, 355.000], ["M9", 482.080, 357.500], ["M9", 432.080, 42.500], ["M9", 432.080, 45.000], ["M9", 432.080, 47.500], ["M9", 432.080, 50.000], ["M9", 432.080, 52.500], ["M9", 432.080, 55.000], ["M9", 432.080, 57.500], ["M9", 432.080, 92.500], ["M9", 432.080, 95.000], ["M9", 432.080, 97.500], ["M9", 432.080, 100.000], ["M9", 432.080, 102.500], ["M9", 432.080, 105.000], ["M9", 432.080, 107.500], ["M9", 432.080, 142.500], ["M9", 432.080, 145.000], ["M9", 432.080, 147.500], ["M9", 432.080, 150.000], ["M9", 432.080, 152.500], ["M9", 432.080, 155.000], ["M9", 432.080, 157.500], ["M9", 432.080, 192.500], ["M9", 432.080, 195.000], ["M9", 432.080, 197.500], ["M9", 432.080, 200.000], ["M9", 432.080, 202.500], ["M9", 432.080, 205.000], ["M9", 432.080, 207.500], ["M9", 432.080, 242.500], ["M9", 432.080, 245.000], ["M9", 432.080, 247.500], ["M9", 432.080, 250.000], ["M9", 432.080, 252.500], ["M9", 432.080, 255.000], ["M9", 432.080, 257.500], ["M9", 432.080, 292.500], ["M9", 432.080, 295.000], ["M9", 432.080, 297.500], ["M9", 432.080, 300.000], ["M9", 432.080, 302.500], ["M9", 432.080, 305.000], ["M9", 432.080, 307.500], ["M9", 432.080, 342.500], ["M9", 432.080, 345.000], ["M9", 432.080, 347.500], ["M9", 432.080, 350.000], ["M9", 432.080, 352.500], ["M9", 432.080, 355.000], ["M9", 432.080, 357.500], ["M9", 382.080, 42.500], ["M9", 382.080, 45.000], ["M9", 382.080, 47.500], ["M9", 382.080, 50.000], ["M9", 382.080, 52.500], ["M9", 382.080, 55.000], ["M9", 382.080, 57.500], ["M9", 382.080, 92.500], ["M9", 382.080, 95.000], ["M9", 382.080, 97.500], ["M9", 382.080, 100.000], ["M9", 382.080, 102.500], ["M9", 382.080, 105.000], ["M9", 382.080, 107.500], ["M9", 382.080, 142.500], ["M9", 382.080, 145.000], ["M9", 382.080, 147.500], ["M9", 382.080, 150.000], ["M9", 382.080, 152.500], ["M9", 382.080, 155.000], ["M9", 382.080, 157.500], ["M9", 382.080, 192.500], ["M9", 382.080, 195.000], ["M9", 382.080, 197.500], ["M9", 382.080, 200.000], ["M9", 382.080, 202.500], ["M9", 382.080, 205.000], ["M9", 382.080, 207.500], ["M9", 382.080, 242.500], ["M9", 382.080, 245.000], ["M9", 382.080, 247.500], ["M9", 382.080, 250.000], ["M9", 382.080, 252.500], ["M9", 382.080, 255.000], ["M9", 382.080, 257.500], ["M9", 382.080, 292.500], ["M9", 382.080, 295.000], ["M9", 382.080, 297.500], ["M9", 382.080, 300.000], ["M9", 382.080, 302.500], ["M9", 382.080, 305.000], ["M9", 382.080, 307.500], ["M9", 382.080, 342.500], ["M9", 382.080, 345.000], ["M9", 382.080, 347.500], ["M9", 382.080, 350.000], ["M9", 382.080, 352.500], ["M9", 382.080, 355.000], ["M9", 382.080, 357.500], ["M9", 332.080, 42.500], ["M9", 332.080, 45.000], ["M9", 332.080, 47.500], ["M9", 332.080, 50.000], ["M9", 332.080, 52.500], ["M9", 332.080, 55.000], ["M9", 332.080, 57.500], ["M9", 332.080, 92.500], ["M9", 332.080, 95.000], ["M9", 332.080, 97.500], ["M9", 332.080, 100.000], ["M9", 332.080, 102.500], ["M9", 332.080, 105.000], ["M9", 332.080, 107.500], ["M9", 332.080, 142.500], ["M9", 332.080, 145.000], ["M9", 332.080, 147.500], ["M9", 332.080, 150.000], ["M9", 332.080, 152.500], ["M9", 332.080, 155.000], ["M9", 332.080, 157.500], ["M9", 332.080, 192.500], ["M9", 332.080, 195.000], ["M9", 332.080, 197.500], ["M9", 332.080, 200.000], ["M9", 332.080, 202.500], ["M9", 332.080, 205.000], ["M9", 332.080, 207.500], ["M9", 332.080, 242.500], ["M9", 332.080, 245.000], ["M9", 332.080, 247.500], ["M9", 332.080, 250.000], ["M9", 332.080, 252.500], ["M9", 332.080, 255.000], ["M9", 332.080, 257.500], ["M9", 332.080, 292.500], ["M9", 332.080, 295.000], ["M9", 332.080, 297.500], ["M9", 332.080, 300.000], ["M9", 332.080, 302.500], ["M9", 332.080, 305.000], ["M9", 332.080, 307.500], ["M9", 332.080, 342.500], ["M9", 332.080, 345.000], ["M9", 332.080, 347.500], ["M9", 332.080, 350.000], ["M9", 332.080, 352.500], ["M9", 332.080, 355.000], ["M9", 332.080, 357.500], ["M9", 282.080, 42.500], ["M9", 282.080, 45.000], ["M9", 282.080, 47.500], ["M9", 282.080, 50.000], ["M9", 282.080, 52.500], ["M9", 282.080, 55.000], ["M9", 282.080, 57.500], ["M9", 282.080, 92.500], ["M9", 282.080, 95.000], ["M9", 282.080, 97.500], ["M9", 282.080, 100.000], ["M9", 282.080, 102.500], ["M9", 282.080, 105.000], ["M9", 282.080, 107.500], ["M9", 282.080, 142.500], ["M9", 282.080, 145.000], ["M9", 282.080, 147.500], ["M9", 282.080, 150.000], ["M9", 282.080, 152.500], ["M9", 282.080, 155.000], ["M9", 282.080, 157.500], ["M9", 282.080, 192.500], ["M9", 282.080, 195.000], ["M9", 282.080, 197.500], ["M9", 282.080, 200.000], ["M9", 282.080, 202.500], ["M9", 282.080, 205.000], ["M9", 282.080, 207.500], ["M9", 282.080, 242.500], ["M9", 282.080, 245.000], ["M9", 282.080, 247.500], ["M9", 282.080, 250.000], ["M9", 282.080, 252.500], ["M9", 282.080, 255.000], ["M9", 282.080, 257.500], ["M9", 282.080, 292.500], ["M9", 282.080, 295.000], ["M9", 282.080, 297.500], ["M9", 282.080, 300.000], ["M9", 282.080, 302.500], ["M9", 282.080, 305.000], ["M9", 282.080, 307.500], ["M9", 282.080, 342.500], ["M9", 282.080, 345.000], ["M9", 282.080, 347.500], ["M9", 282.080, 350.000], ["M9", 282.080, 352.500], ["M9", 282.080, 355.000], ["M9", 282.080, 357.500], ["M9", 232.080, 42.500], ["M9", 232.080, 45.000], ["M9", 232.080, 47.500], ["M9", 232.080, 50.000], ["M9", 232.080, 52.500], ["M9", 232.080, 55.000], ["M9", 232.080, 57.500], ["M9", 232.080, 92.500], ["M9", 232.080, 95.000], ["M9", 232.080, 97.500], ["M9", 232.080, 100.000], ["M9", 232.080, 102.500], ["M9", 232.080, 105.000], ["M9", 232.080, 107.500], ["M9", 232.080, 142.500], ["M9", 232.080, 145.000], ["M9", 232.080, 147.500], ["M9", 232.080, 150.000], ["M9", 232.080, 152.500], ["M9", 232.080, 155.000], ["M9", 232.080, 157.500], ["M9", 232.080, 192.500], ["M9", 232.080, 195.000], ["M9", 232.080, 197.500], ["M9", 232.080, 200.000], ["M9", 232.080, 202.500], ["M9", 232.080, 205.000], ["M9", 232.080, 207.500], ["M9", 232.080, 242.500], ["M9", 232.080, 245.000], ["M9", 232.080, 247.500], ["M9", 232.080, 250.000], ["M9", 232.080, 252.500], ["M9", 232.080, 255.000], ["M9", 232.080, 257.500], ["M9", 232.080, 292.500], ["M9", 232.080, 295.000], ["M9", 232.080, 297.500], ["M9", 232.080, 300.000], ["M9", 232.080, 302.500], ["M9", 232.080, 305.000], ["M9", 232.080, 307.500], ["M9", 232.080, 342.500], ["M9", 232.080, 345.000], ["M9", 232.080, 347.500], ["M9", 232.080, 350.000], ["M9", 232.080, 352.500], ["M9", 232.080, 355.000], ["M9", 232.080, 357.500], ["M9", 182.080, 42.500], ["M9", 182.080, 45.000], ["M9", 182.080, 47.500], ["M9", 182.080, 50.000], ["M9", 182.080, 52.500], ["M9", 182.080, 55.000], ["M9", 182.080, 57.500], ["M9", 182.080, 92.500], ["M9", 182.080, 95.000], ["M9", 182.080, 97.500], ["M9", 182.080, 100.000], ["M9", 182.080, 102.500], ["M9", 182.080, 105.000], ["M9", 182.080, 107.500], ["M9", 182.080, 142.500], ["M9", 182.080, 145.000], ["M9", 182.080, 147.500], ["M9", 182.080, 150.000], ["M9", 182.080, 152.500], ["M9", 182.080, 155.000], ["M9", 182.080, 157.500], ["M9", 182.080, 192.500], ["M9", 182.080, 195.000], ["M9", 182.080, 197.500], ["M9", 182.080, 200.000], ["M9", 182.080, 202.500], ["M9", 182.080, 205.000], ["M9", 182.080, 207.500], ["M9", 182.080, 242.500], ["M9", 182.080, 245.000], ["M9", 182.080, 247.500], ["M9", 182.080, 250.000], ["M9", 182.080, 252.500], ["M9", 182.080, 255.000], ["M9", 182.080, 257.500], ["M9", 182.080, 292.500], ["M9", 182.080, 295.000], ["M9", 182.080, 297.500], ["M9", 182.080, 300.000], ["M9", 182.080, 302.500], ["M9", 182.080, 305.000], ["M9", 182.080, 307.500], ["M9", 182.080, 342.500], ["M9", 182.080, 345.000], ["M9", 182.080, 347.500], ["M9", 182.080, 350.000], ["M9", 182.080, 352.500], ["M9", 182.080, 355.000], ["M9", 182.080, 357.500], ["M9", 132.080, 42.500], ["M9", 132.080, 45.000], ["M9", 132.080, 47.500], ["M9", 132.080, 50.000], ["M9", 132.080, 52.500], ["M9", 132.080, 55.000], ["M9", 132.080, 57.500], ["M9", 132.080, 92.500], ["M9", 132.080, 95.000], ["M9", 132.080, 97.500], ["M9", 132.080, 100.000], ["M9", 132.080, 102.500], ["M9", 132.080, 105.000], ["M9", 132.080, 107.500], ["M9", 132.080, 142.500], ["M9", 132.080, 145.000], ["M9", 132.080, 147.500], ["M9", 132.080, 150.000], ["M9", 132.080, 152.500], ["M9", 132.080, 155.000], ["M9", 132.080, 157.500], ["M9", 132.080, 192.500], ["M9", 132.080, 195.000], ["M9", 132.080, 197.500], ["M9", 132.080, 200.000], ["M9", 132.080, 202.500], ["M9", 132.080, 205.000], ["M9", 132.080, 207.500], ["M9", 132.080, 242.500], ["M9", 132.080, 245.000], ["M9", 132.080, 247.500], ["M9", 132.080, 250.000], ["M9", 132.080, 252.500], ["M9", 132.080, 255.000], ["M9", 132.080, 257.500], ["M9", 132.080, 292.500], ["M9", 132.080, 295.000], ["M9", 132.080, 297.500], ["M9", 132.080, 300.000], ["M9", 132.080, 302.500], ["M9", 132.080, 305.000], ["M9", 132.080, 307.500], ["M9", 132.080, 342.500], ["M9", 132.080, 345.000], ["M9", 132.080, 347.500], ["M9", 132.080, 350.000], ["M9", 132.080, 352.500], ["M9", 132.080, 355.000], ["M9", 132.080, 357.500], ["M9", 82.080, 42.500], ["M9", 82.080, 45.000], ["M9", 82.080, 47.500], ["M9", 82.080, 50.000], ["M9", 82.080, 52.500], ["M9", 82.080, 55.000], ["M9", 82.080, 57.500], ["M9", 82.080, 92.500], ["M9", 82.080, 95.000], ["M9", 82.080, 97.500], ["M9", 82.080, 100.000], ["M9", 82.080, 102.500], ["M9", 82.080, 105.000], ["M9", 82.080, 107.500], ["M9", 82.080, 142.500], ["M9", 82.080, 145.000], ["M9", 82.080, 147.500], ["M9", 82.080, 150.000], ["M9", 82.080, 152.500], ["M9", 82.080, 155.000], ["M9", 82.080, 157.500], ["M9", 82.080, 192.500], ["M9", 82.080, 195.000], ["M9", 82.080, 197.500], ["M9", 82.080, 200.000], ["M9", 82.080, 202.500], ["M9", 82.080, 205.000], ["M9", 82.080, 207.500], ["M9", 82.080, 242.500], ["M9", 82.080, 245.000], ["M9", 82.080, 247.500], ["M9", 82.080, 250.000], ["M9", 82.080, 252.500], ["M9", 82.080, 255.000], ["M9", 82.080, 257.500], ["M9", 82.080, 292.500], ["M9", 82.080, 295.000], ["M9", 82.080, 297.500], ["M9", 82.080, 300.000], ["M9", 82.080, 302.500], ["M9", 82.080, 305.000], ["M9", 82.080, 307.500], ["M9", 82.080, 342.500], ["M9", 82.080, 345.000], ["M9", 82.080, 347.500], ["M9", 82.080, 350.000], ["M9", 82.080, 352.500], ["M9", 82.080, 355.000], ["M9", 82.080, 357.500], ["M9", 32.080, 42.500], ["M9", 32.080, 45.000], ["M9", 32.080, 47.500], ["M9", 32.080, 50.000], ["M9", 32.080, 52.500], ["M9", 32.080, 55.000], ["M9", 32.080, 57.500], ["M9", 32.080, 92.500], ["M9", 32.080, 95.000], ["M9", 32.080, 97.500], ["M9", 32.080, 100.000], ["M9", 32.080, 102.500], ["M9", 32.080, 105.000], ["M9", 32.080, 107.500], ["M9", 32.080, 142.500], ["M9", 32.080, 145.000], ["M9", 32.080, 147.500], ["M9", 32.080, 150.000], ["M9", 32.080, 152.500], ["M9", 32.080, 155.000], ["M9", 32.080, 157.500], ["M9", 32.080, 192.500], ["M9", 32.080, 195.000], ["M9", 32.080, 197.500], ["M9", 32.080, 200.000], ["M9", 32.080, 202.500], ["M9", 32.080, 205.000], ["M9", 32.080, 207.500], ["M9", 32.080, 242.500], ["M9", 32.080, 245.000], ["M9", 32.080, 247.500], ["M9", 32.080, 250.000], ["M9", 32.080, 252.500], ["M9", 32.080, 255.000], ["M9", 32.080, 257.500], ["M9", 32.080, 292.500], ["M9", 32.080, 295.000], ["M9", 32.080, 297.500], ["M9", 32.080, 300.000], ["M9", 32.080, 302.500], ["M9", 32.080, 305.000], ["M9", 32.080, 307.500], ["M9", 32.080, 342.500], ["M9", 32.080, 345.000], ["M9", 32.080, 347.500], ["M9", 32.080, 350.000], ["M9", 32.080, 352.500], ["M9", 32.080, 355.000], ["M9", 32.080, 357.500]]
