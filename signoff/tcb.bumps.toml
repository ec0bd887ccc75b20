# Bump feed points of the top's grid, as flow/tcb/pdn.tcl writes them to
# build/tcb/reports/bumps.toml; 'make check-bumps-tcb' compares the two.
[power]
sources.VDD = [["M9", 12.080, 17.500], ["M9", 12.080, 20.000], ["M9", 12.080, 22.500], ["M9", 12.080, 25.000], ["M9", 12.080, 27.500], ["M9", 12.080, 30.000], ["M9", 12.080, 32.500], ["M9", 12.080, 67.500], ["M9", 12.080, 70.000], ["M9", 12.080, 72.500], ["M9", 12.080, 75.000], ["M9", 12.080, 77.500], ["M9", 12.080, 80.000], ["M9", 12.080, 82.500], ["M9", 12.080, 117.500], ["M9", 12.080, 120.000], ["M9", 12.080, 122.500], ["M9", 12.080, 125.000], ["M9", 12.080, 127.500], ["M9", 12.080, 130.000], ["M9", 12.080, 132.500], ["M9", 12.080, 167.500], ["M9", 12.080, 170.000], ["M9", 12.080, 172.500], ["M9", 12.080, 175.000], ["M9", 12.080, 177.500], ["M9", 12.080, 180.000], ["M9", 12.080, 182.500], ["M9", 12.080, 217.500], ["M9", 12.080, 220.000], ["M9", 12.080, 222.500], ["M9", 12.080, 225.000], ["M9", 12.080, 227.500], ["M9", 12.080, 230.000], ["M9", 12.080, 232.500], ["M9", 12.080, 267.500], ["M9", 12.080, 270.000], ["M9", 12.080, 272.500], ["M9", 12.080, 275.000], ["M9", 12.080, 277.500], ["M9", 12.080, 280.000], ["M9", 12.080, 282.500], ["M9", 12.080, 317.500], ["M9", 12.080, 320.000], ["M9", 12.080, 322.500], ["M9", 12.080, 325.000], ["M9", 12.080, 327.500], ["M9", 12.080, 330.000], ["M9", 12.080, 332.500], ["M9", 62.080, 17.500], ["M9", 62.080, 20.000], ["M9", 62.080, 22.500], ["M9", 62.080, 25.000], ["M9", 62.080, 27.500], ["M9", 62.080, 30.000], ["M9", 62.080, 32.500], ["M9", 62.080, 67.500], ["M9", 62.080, 70.000], ["M9", 62.080, 72.500], ["M9", 62.080, 75.000], ["M9", 62.080, 77.500], ["M9", 62.080, 80.000], ["M9", 62.080, 82.500], ["M9", 62.080, 117.500], ["M9", 62.080, 120.000], ["M9", 62.080, 122.500], ["M9", 62.080, 125.000], ["M9", 62.080, 127.500], ["M9", 62.080, 130.000], ["M9", 62.080, 132.500], ["M9", 62.080, 167.500], ["M9", 62.080, 170.000], ["M9", 62.080, 172.500], ["M9", 62.080, 175.000], ["M9", 62.080, 177.500], ["M9", 62.080, 180.000], ["M9", 62.080, 182.500], ["M9", 62.080, 217.500], ["M9", 62.080, 220.000], ["M9", 62.080, 222.500], ["M9", 62.080, 225.000], ["M9", 62.080, 227.500], ["M9", 62.080, 230.000], ["M9", 62.080, 232.500], ["M9", 62.080, 267.500], ["M9", 62.080, 270.000], ["M9", 62.080, 272.500], ["M9", 62.080, 275.000], ["M9", 62.080, 277.500], ["M9", 62.080, 280.000], ["M9", 62.080, 282.500], ["M9", 62.080, 317.500], ["M9", 62.080, 320.000], ["M9", 62.080, 322.500], ["M9", 62.080, 325.000], ["M9", 62.080, 327.500], ["M9", 62.080, 330.000], ["M9", 62.080, 332.500], ["M9", 112.080, 17.500], ["M9", 112.080, 20.000], ["M9", 112.080, 22.500], ["M9", 112.080, 25.000], ["M9", 112.080, 27.500], ["M9", 112.080, 30.000], ["M9", 112.080, 32.500], ["M9", 112.080, 67.500], ["M9", 112.080, 70.000], ["M9", 112.080, 72.500], ["M9", 112.080, 75.000], ["M9", 112.080, 77.500], ["M9", 112.080, 80.000], ["M9", 112.080, 82.500], ["M9", 112.080, 117.500], ["M9", 112.080, 120.000], ["M9", 112.080, 122.500], ["M9", 112.080, 125.000], ["M9", 112.080, 127.500], ["M9", 112.080, 130.000], ["M9", 112.080, 132.500], ["M9", 112.080, 167.500], ["M9", 112.080, 170.000], ["M9", 112.080, 172.500], ["M9", 112.080, 175.000], ["M9", 112.080, 177.500], ["M9", 112.080, 180.000], ["M9", 112.080, 182.500], ["M9", 112.080, 217.500], ["M9", 112.080, 220.000], ["M9", 112.080, 222.500], ["M9", 112.080, 225.000], ["M9", 112.080, 227.500], ["M9", 112.080, 230.000], ["M9", 112.080, 232.500], ["M9", 112.080, 267.500], ["M9", 112.080, 270.000], ["M9", 112.080, 272.500], ["M9", 112.080, 275.000], ["M9", 112.080, 277.500], ["M9", 112.080, 280.000], ["M9", 112.080, 282.500], ["M9", 112.080, 317.500], ["M9", 112.080, 320.000], ["M9", 112.080, 322.500], ["M9", 112.080, 325.000], ["M9", 112.080, 327.500], ["M9", 112.080, 330.000], ["M9", 112.080, 332.500], ["M9", 162.080, 17.500], ["M9", 162.080, 20.000], ["M9", 162.080, 22.500], ["M9", 162.080, 25.000], ["M9", 162.080, 27.500], ["M9", 162.080, 30.000], ["M9", 162.080, 32.500], ["M9", 162.080, 67.500], ["M9", 162.080, 70.000], ["M9", 162.080, 72.500], ["M9", 162.080, 75.000], ["M9", 162.080, 77.500], ["M9", 162.080, 80.000], ["M9", 162.080, 82.500], ["M9", 162.080, 117.500], ["M9", 162.080, 120.000], ["M9", 162.080, 122.500], ["M9", 162.080, 125.000], ["M9", 162.080, 127.500], ["M9", 162.080, 130.000], ["M9", 162.080, 132.500], ["M9", 162.080, 167.500], ["M9", 162.080, 170.000], ["M9", 162.080, 172.500], ["M9", 162.080, 175.000], ["M9", 162.080, 177.500], ["M9", 162.080, 180.000], ["M9", 162.080, 182.500], ["M9", 162.080, 217.500], ["M9", 162.080, 220.000], ["M9", 162.080, 222.500], ["M9", 162.080, 225.000], ["M9", 162.080, 227.500], ["M9", 162.080, 230.000], ["M9", 162.080, 232.500], ["M9", 162.080, 267.500], ["M9", 162.080, 270.000], ["M9", 162.080, 272.500], ["M9", 162.080, 275.000], ["M9", 162.080, 277.500], ["M9", 162.080, 280.000], ["M9", 162.080, 282.500], ["M9", 162.080, 317.500], ["M9", 162.080, 320.000], ["M9", 162.080, 322.500], ["M9", 162.080, 325.000], ["M9", 162.080, 327.500], ["M9", 162.080, 330.000], ["M9", 162.080, 332.500], ["M9", 212.080, 17.500], ["M9", 212.080, 20.000], ["M9", 212.080, 22.500], ["M9", 212.080, 25.000], ["M9", 212.080, 27.500], ["M9", 212.080, 30.000], ["M9", 212.080, 32.500], ["M9", 212.080, 67.500], ["M9", 212.080, 70.000], ["M9", 212.080, 72.500], ["M9", 212.080, 75.000], ["M9", 212.080, 77.500], ["M9", 212.080, 80.000], ["M9", 212.080, 82.500], ["M9", 212.080, 117.500], ["M9", 212.080, 120.000], ["M9", 212.080, 122.500], ["M9", 212.080, 125.000], ["M9", 212.080, 127.500], ["M9", 212.080, 130.000], ["M9", 212.080, 132.500], ["M9", 212.080, 167.500], ["M9", 212.080, 170.000], ["M9", 212.080, 172.500], ["M9", 212.080, 175.000], ["M9", 212.080, 177.500], ["M9", 212.080, 180.000], ["M9", 212.080, 182.500], ["M9", 212.080, 217.500], ["M9", 212.080, 220.000], ["M9", 212.080, 222.500], ["M9", 212.080, 225.000], ["M9", 212.080, 227.500], ["M9", 212.080, 230.000], ["M9", 212.080, 232.500], ["M9", 212.080, 267.500], ["M9", 212.080, 270.000], ["M9", 212.080, 272.500], ["M9", 212.080, 275.000], ["M9", 212.080, 277.500], ["M9", 212.080, 280.000], ["M9", 212.080, 282.500], ["M9", 212.080, 317.500], ["M9", 212.080, 320.000], ["M9", 212.080, 322.500], ["M9", 212.080, 325.000], ["M9", 212.080, 327.500], ["M9", 212.080, 330.000], ["M9", 212.080, 332.500], ["M9", 262.080, 17.500], ["M9", 262.080, 20.000], ["M9", 262.080, 22.500], ["M9", 262.080, 25.000], ["M9", 262.080, 27.500], ["M9", 262.080, 30.000], ["M9", 262.080, 32.500], ["M9", 262.080, 67.500], ["M9", 262.080, 70.000], ["M9", 262.080, 72.500], ["M9", 262.080, 75.000], ["M9", 262.080, 77.500], ["M9", 262.080, 80.000], ["M9", 262.080, 82.500], ["M9", 262.080, 117.500], ["M9", 262.080, 120.000], ["M9", 262.080, 122.500], ["M9", 262.080, 125.000], ["M9", 262.080, 127.500], ["M9", 262.080, 130.000], ["M9", 262.080, 132.500], ["M9", 262.080, 167.500], ["M9", 262.080, 170.000], ["M9", 262.080, 172.500], ["M9", 262.080, 175.000], ["M9", 262.080, 177.500], ["M9", 262.080, 180.000], ["M9", 262.080, 182.500], ["M9", 262.080, 217.500], ["M9", 262.080, 220.000], ["M9", 262.080, 222.500], ["M9", 262.080, 225.000], ["M9", 262.080, 227.500], ["M9", 262.080, 230.000], ["M9", 262.080, 232.500], ["M9", 262.080, 267.500], ["M9", 262.080, 270.000], ["M9", 262.080, 272.500], ["M9", 262.080, 275.000], ["M9", 262.080, 277.500], ["M9", 262.080, 280.000], ["M9", 262.080, 282.500], ["M9", 262.080, 317.500], ["M9", 262.080, 320.000], ["M9", 262.080, 322.500], ["M9", 262.080, 325.000], ["M9", 262.080, 327.500], ["M9", 262.080, 330.000], ["M9", 262.080, 332.500], ["M9", 312.080, 17.500], ["M9", 312.080, 20.000], ["M9", 312.080, 22.500], ["M9", 312.080, 25.000], ["M9", 312.080, 27.500], ["M9", 312.080, 30.000], ["M9", 312.080, 32.500], ["M9", 312.080, 67.500], ["M9", 312.080, 70.000], ["M9", 312.080, 72.500], ["M9", 312.080, 75.000], ["M9", 312.080, 77.500], ["M9", 312.080, 80.000], ["M9", 312.080, 82.500], ["M9", 312.080, 117.500], ["M9", 312.080, 120.000], ["M9", 312.080, 122.500], ["M9", 312.080, 125.000], ["M9", 312.080, 127.500], ["M9", 312.080, 130.000], ["M9", 312.080, 132.500], ["M9", 312.080, 167.500], ["M9", 312.080, 170.000], ["M9", 312.080, 172.500], ["M9", 312.080, 175.000], ["M9", 312.080, 177.500], ["M9", 312.080, 180.000], ["M9", 312.080, 182.500], ["M9", 312.080, 217.500], ["M9", 312.080, 220.000], ["M9", 312.080, 222.500], ["M9", 312.080, 225.000], ["M9", 312.080, 227.500], ["M9", 312.080, 230.000], ["M9", 312.080, 232.500], ["M9", 312.080, 267.500], ["M9", 312.080, 270.000], ["M9", 312.080, 272.500], ["M9", 312.080, 275.000], ["M9", 312.080, 277.500], ["M9", 312.080, 280.000], ["M9", 312.080, 282.500], ["M9", 312.080, 317.500], ["M9", 312.080, 320.000], ["M9", 312.080, 322.500], ["M9", 312.080, 325.000], ["M9", 312.080, 327.500], ["M9", 312.080, 330.000], ["M9", 312.080, 332.500], ["M9", 362.080, 17.500], ["M9", 362.080, 20.000], ["M9", 362.080, 22.500], ["M9", 362.080, 25.000], ["M9", 362.080, 27.500], ["M9", 362.080, 30.000], ["M9", 362.080, 32.500], ["M9", 362.080, 67.500], ["M9", 362.080, 70.000], ["M9", 362.080, 72.500], ["M9", 362.080, 75.000], ["M9", 362.080, 77.500], ["M9", 362.080, 80.000], ["M9", 362.080, 82.500], ["M9", 362.080, 117.500], ["M9", 362.080, 120.000], ["M9", 362.080, 122.500], ["M9", 362.080, 125.000], ["M9", 362.080, 127.500], ["M9", 362.080, 130.000], ["M9", 362.080, 132.500], ["M9", 362.080, 167.500], ["M9", 362.080, 170.000], ["M9", 362.080, 172.500], ["M9", 362.080, 175.000], ["M9", 362.080, 177.500], ["M9", 362.080, 180.000], ["M9", 362.080, 182.500], ["M9", 362.080, 217.500], ["M9", 362.080, 220.000], ["M9", 362.080, 222.500], ["M9", 362.080, 225.000], ["M9", 362.080, 227.500], ["M9", 362.080, 230.000], ["M9", 362.080, 232.500], ["M9", 362.080, 267.500], ["M9", 362.080, 270.000], ["M9", 362.080, 272.500], ["M9", 362.080, 275.000], ["M9", 362.080, 277.500], ["M9", 362.080, 280.000], ["M9", 362.080, 282.500], ["M9", 362.080, 317.500], ["M9", 362.080, 320.000], ["M9", 362.080, 322.500], ["M9", 362.080, 325.000], ["M9", 362.080, 327.500], ["M9", 362.080, 330.000], ["M9", 362.080, 332.500], ["M9", 412.080, 17.500], ["M9", 412.080, 20.000], ["M9", 412.080, 22.500], ["M9", 412.080, 25.000], ["M9", 412.080, 27.500], ["M9", 412.080, 30.000], ["M9", 412.080, 32.500], ["M9", 412.080, 67.500], ["M9", 412.080, 70.000], ["M9", 412.080, 72.500], ["M9", 412.080, 75.000], ["M9", 412.080, 77.500], ["M9", 412.080, 80.000], ["M9", 412.080, 82.500], ["M9", 412.080, 117.500], ["M9", 412.080, 120.000], ["M9", 412.080, 122.500], ["M9", 412.080, 125.000], ["M9", 412.080, 127.500], ["M9", 412.080, 130.000], ["M9", 412.080, 132.500], ["M9", 412.080, 167.500], ["M9", 412.080, 170.000], ["M9", 412.080, 172.500], ["M9", 412.080, 175.000], ["M9", 412.080, 177.500], ["M9", 412.080, 180.000], ["M9", 412.080, 182.500], ["M9", 412.080, 217.500], ["M9", 412.080, 220.000], ["M9", 412.080, 222.500], ["M9", 412.080, 225.000], ["M9", 412.080, 227.500], ["M9", 412.080, 230.000], ["M9", 412.080, 232.500], ["M9", 412.080, 267.500], ["M9", 412.080, 270.000], ["M9", 412.080, 272.500], ["M9", 412.080, 275.000], ["M9", 412.080, 277.500], ["M9", 412.080, 280.000], ["M9", 412.080, 282.500], ["M9", 412.080, 317.500], ["M9", 412.080, 320.000], ["M9", 412.080, 322.500], ["M9", 412.080, 325.000], ["M9", 412.080, 327.500], ["M9", 412.080, 330.000], ["M9", 412.080, 332.500], ["M9", 462.080, 17.500], ["M9", 462.080, 20.000], ["M9", 462.080, 22.500], ["M9", 462.080, 25.000], ["M9", 462.080, 27.500], ["M9", 462.080, 30.000], ["M9", 462.080, 32.500], ["M9", 462.080, 67.500], ["M9", 462.080, 70.000], ["M9", 462.080, 72.500], ["M9", 462.080, 75.000], ["M9", 462.080, 77.500], ["M9", 462.080, 80.000], ["M9", 462.080, 82.500], ["M9", 462.080, 117.500], ["M9", 462.080, 120.000], ["M9", 462.080, 122.500], ["M9", 462.080, 125.000], ["M9", 462.080, 127.500], ["M9", 462.080, 130.000], ["M9", 462.080, 132.500], ["M9", 462.080, 167.500], ["M9", 462.080, 170.000], ["M9", 462.080, 172.500], ["M9", 462.080, 175.000], ["M9", 462.080, 177.500], ["M9", 462.080, 180.000], ["M9", 462.080, 182.500], ["M9", 462.080, 217.500], ["M9", 462.080, 220.000], ["M9", 462.080, 222.500], ["M9", 462.080, 225.000], ["M9", 462.080, 227.500], ["M9", 462.080, 230.000], ["M9", 462.080, 232.500], ["M9", 462.080, 267.500], ["M9", 462.080, 270.000], ["M9", 462.080, 272.500], ["M9", 462.080, 275.000], ["M9", 462.080, 277.500], ["M9", 462.080, 280.000], ["M9", 462.080, 282.500], ["M9", 462.080, 317.500], ["M9", 462.080, 320.000], ["M9", 462.080, 322.500], ["M9", 462.080, 325.000], ["M9", 462.080, 327.500], ["M9", 462.080, 330.000], ["M9", 462.080, 332.500], ["M9", 512.080, 17.500], ["M9", 512.080, 20.000], ["M9", 512.080, 22.500], ["M9", 512.080, 25.000], ["M9", 512.080, 27.500], ["M9", 512.080, 30.000], ["M9", 512.080, 32.500], ["M9", 512.080, 67.500], ["M9", 512.080, 70.000], ["M9", 512.080, 72.500], ["M9", 512.080, 75.000], ["M9", 512.080, 77.500], ["M9", 512.080, 80.000], ["M9", 512.080, 82.500], ["M9", 512.080, 117.500], ["M9", 512.080, 120.000], ["M9", 512.080, 122.500], ["M9", 512.080, 125.000], ["M9", 512.080, 127.500], ["M9", 512.080, 130.000], ["M9", 512.080, 132.500], ["M9", 512.080, 167.500], ["M9", 512.080, 170.000], ["M9", 512.080, 172.500], ["M9", 512.080, 175.000], ["M9", 512.080, 177.500], ["M9", 512.080, 180.000], ["M9", 512.080, 182.500], ["M9", 512.080, 217.500], ["M9", 512.080, 220.000], ["M9", 512.080, 222.500], ["M9", 512.080, 225.000], ["M9", 512.080, 227.500], ["M9", 512.080, 230.000], ["M9", 512.080, 232.500], ["M9", 512.080, 267.500], ["M9", 512.080, 270.000], ["M9", 512.080, 272.500], ["M9", 512.080, 275.000], ["M9", 512.080, 277.500], ["M9", 512.080, 280.000], ["M9", 512.080, 282.500], ["M9", 512.080, 317.500], ["M9", 512.080, 320.000], ["M9", 512.080, 322.500], ["M9", 512.080, 325.000], ["M9", 512.080, 327.500], ["M9", 512.080, 330.000], ["M9", 512.080, 332.500], ["M9", 562.080, 17.500], ["M9", 562.080, 20.000], ["M9", 562.080, 22.500], ["M9", 562.080, 25.000], ["M9", 562.080, 27.500], ["M9", 562.080, 30.000], ["M9", 562.080, 32.500], ["M9", 562.080, 67.500], ["M9", 562.080, 70.000], ["M9", 562.080, 72.500], ["M9", 562.080, 75.000], ["M9", 562.080, 77.500], ["M9", 562.080, 80.000], ["M9", 562.080, 82.500], ["M9", 562.080, 117.500], ["M9", 562.080, 120.000], ["M9", 562.080, 122.500], ["M9", 562.080, 125.000], ["M9", 562.080, 127.500], ["M9", 562.080, 130.000], ["M9", 562.080, 132.500], ["M9", 562.080, 167.500], ["M9", 562.080, 170.000], ["M9", 562.080, 172.500], ["M9", 562.080, 175.000], ["M9", 562.080, 177.500], ["M9", 562.080, 180.000], ["M9", 562.080, 182.500], ["M9", 562.080, 217.500], ["M9", 562.080, 220.000], ["M9", 562.080, 222.500], ["M9", 562.080, 225.000], ["M9", 562.080, 227.500], ["M9", 562.080, 230.000], ["M9", 562.080, 232.500], ["M9", 562.080, 267.500], ["M9", 562.080, 270.000], ["M9", 562.080, 272.500], ["M9", 562.080, 275.000], ["M9", 562.080, 277.500], ["M9", 562.080, 280.000], ["M9", 562.080, 282.500], ["M9", 562.080, 317.500], ["M9", 562.080, 320.000], ["M9", 562.080, 322.500], ["M9", 562.080, 325.000], ["M9", 562.080, 327.500], ["M9", 562.080, 330.000], ["M9", 562.080, 332.500], ["M9", 612.080, 17.500], ["M9", 612.080, 20.000], ["M9", 612.080, 22.500], ["M9", 612.080, 25.000], ["M9", 612.080, 27.500], ["M9", 612.080, 30.000], ["M9", 612.080, 32.500], ["M9", 612.080, 67.500], ["M9", 612.080, 70.000], ["M9", 612.080, 72.500], ["M9", 612.080, 75.000], ["M9", 612.080, 77.500], ["M9", 612.080, 80.000], ["M9", 612.080, 82.500], ["M9", 612.080, 117.500], ["M9", 612.080, 120.000], ["M9", 612.080, 122.500], ["M9", 612.080, 125.000], ["M9", 612.080, 127.500], ["M9", 612.080, 130.000], ["M9", 612.080, 132.500], ["M9", 612.080, 167.500], ["M9", 612.080, 170.000], ["M9", 612.080, 172.500], ["M9", 612.080, 175.000], ["M9", 612.080, 177.500], ["M9", 612.080, 180.000], ["M9", 612.080, 182.500], ["M9", 612.080, 217.500], ["M9", 612.080, 220.000], ["M9", 612.080, 222.500], ["M9", 612.080, 225.000], ["M9", 612.080, 227.500], ["M9", 612.080, 230.000], ["M9", 612.080, 232.500], ["M9", 612.080, 267.500], ["M9", 612.080, 270.000], ["M9", 612.080, 272.500], ["M9", 612.080, 275.000], ["M9", 612.080, 277.500], ["M9", 612.080, 280.000], ["M9", 612.080, 282.500], ["M9", 612.080, 317.500], ["M9", 612.080, 320.000], ["M9", 612.080, 322.500], ["M9", 612.080, 325.000], ["M9", 612.080, 327.500], ["M9", 612.080, 330.000], ["M9", 612.080, 332.500], ["M9", 662.080, 17.500], ["M9", 662.080, 20.000], ["M9", 662.080, 22.500], ["M9", 662.080, 25.000], ["M9", 662.080, 27.500], ["M9", 662.080, 30.000], ["M9", 662.080, 32.500], ["M9", 662.080, 67.500], ["M9", 662.080, 70.000], ["M9", 662.080, 72.500], ["M9", 662.080, 75.000], ["M9", 662.080, 77.500], ["M9", 662.080, 80.000], ["M9", 662.080, 82.500], ["M9", 662.080, 117.500], ["M9", 662.080, 120.000], ["M9", 662.080, 122.500], ["M9", 662.080, 125.000], ["M9", 662.080, 127.500], ["M9", 662.080, 130.000], ["M9", 662.080, 132.500], ["M9", 662.080, 167.500], ["M9", 662.080, 170.000], ["M9", 662.080, 172.500], ["M9", 662.080, 175.000], ["M9", 662.080, 177.500], ["M9", 662.080, 180.000], ["M9", 662.080, 182.500], ["M9", 662.080, 217.500], ["M9", 662.080, 220.000], ["M9", 662.080, 222.500], ["M9", 662.080, 225.000], ["M9", 662.080, 227.500], ["M9", 662.080, 230.000], ["M9", 662.080, 232.500], ["M9", 662.080, 267.500], ["M9", 662.080, 270.000], ["M9", 662.080, 272.500], ["M9", 662.080, 275.000], ["M9", 662.080, 277.500], ["M9", 662.080, 280.000], ["M9", 662.080, 282.500], ["M9", 662.080, 317.500], ["M9", 662.080, 320.000], ["M9", 662.080, 322.500], ["M9", 662.080, 325.000], ["M9", 662.080, 327.500], ["M9", 662.080, 330.000], ["M9", 662.080, 332.500], ["M9", 712.080, 17.500], ["M9", 712.080, 20.000], ["M9", 712.080, 22.500], ["M9", 712.080, 25.000], ["M9", 712.080, 27.500], ["M9", 712.080, 30.000], ["M9", 712.080, 32.500], ["M9", 712.080, 67.500], ["M9", 712.080, 70.000], ["M9", 712.080, 72.500], ["M9", 712.080, 75.000], ["M9", 712.080, 77.500], ["M9", 712.080, 80.000], ["M9", 712.080, 82.500], ["M9", 712.080, 117.500], ["M9", 712.080, 120.000], ["M9", 712.080, 122.500], ["M9", 712.080, 125.000], ["M9", 712.080, 127.500], ["M9", 712.080, 130.000], ["M9", 712.080, 132.500], ["M9", 712.080, 167.500], ["M9", 712.080, 170.000], ["M9", 712.080, 172.500], ["M9", 712.080, 175.000], ["M9", 712.080, 177.500], ["M9", 712.080, 180.000], ["M9", 712.080, 182.500], ["M9", 712.080, 217.500], ["M9", 712.080, 220.000], ["M9", 712.080, 222.500], ["M9", 712.080, 225.000], ["M9", 712.080, 227.500], ["M9", 712.080, 230.000], ["M9", 712.080, 232.500], ["M9", 712.080, 267.500], ["M9", 712.080, 270.000], ["M9", 712.080, 272.500], ["M9", 712.080, 275.000], ["M9", 712.080, 277.500], ["M9", 712.080, 280.000], ["M9", 712.080, 282.500], ["M9", 712.080, 317.500], ["M9", 712.080, 320.000], ["M9", 712.080, 322.500], ["M9", 712.080, 325.000], ["M9", 712.080, 327.500], ["M9", 712.080, 330.000], ["M9", 712.080, 332.500]]
sources.VSS = [["M9", 57.080, 42.500], ["M9", 57.080, 45.000], ["M9", 57.080, 47.500], ["M9", 57.080, 50.000], ["M9", 57.080, 52.500], ["M9", 57.080, 55.000], ["M9", 57.080, 57.500], ["M9", 57.080, 92.500], ["M9", 57.080, 95.000], ["M9", 57.080, 97.500], ["M9", 57.080, 100.000], ["M9", 57.080, 102.500], ["M9", 57.080, 105.000], ["M9", 57.080, 107.500], ["M9", 57.080, 142.500], ["M9", 57.080, 145.000], ["M9", 57.080, 147.500], ["M9", 57.080, 150.000], ["M9", 57.080, 152.500], ["M9", 57.080, 155.000], ["M9", 57.080, 157.500], ["M9", 57.080, 192.500], ["M9", 57.080, 195.000], ["M9", 57.080, 197.500], ["M9", 57.080, 200.000], ["M9", 57.080, 202.500], ["M9", 57.080, 205.000], ["M9", 57.080, 207.500], ["M9", 57.080, 242.500], ["M9", 57.080, 245.000], ["M9", 57.080, 247.500], ["M9", 57.080, 250.000], ["M9", 57.080, 252.500], ["M9", 57.080, 255.000], ["M9", 57.080, 257.500], ["M9", 57.080, 292.500], ["M9", 57.080, 295.000], ["M9", 57.080, 297.500], ["M9", 57.080, 300.000], ["M9", 57.080, 302.500], ["M9", 57.080, 305.000], ["M9", 57.080, 307.500], ["M9", 57.080, 342.500], ["M9", 57.080, 345.000], ["M9", 57.080, 347.500], ["M9", 57.080, 350.000], ["M9", 57.080, 352.500], ["M9", 57.080, 355.000], ["M9", 57.080, 357.500], ["M9", 107.080, 42.500], ["M9", 107.080, 45.000], ["M9", 107.080, 47.500], ["M9", 107.080, 50.000], ["M9", 107.080, 52.500], ["M9", 107.080, 55.000], ["M9", 107.080, 57.500], ["M9", 107.080, 92.500], ["M9", 107.080, 95.000], ["M9", 107.080, 97.500], ["M9", 107.080, 100.000], ["M9", 107.080, 102.500], ["M9", 107.080, 105.000], ["M9", 107.080, 107.500], ["M9", 107.080, 142.500], ["M9", 107.080, 145.000], ["M9", 107.080, 147.500], ["M9", 107.080, 150.000], ["M9", 107.080, 152.500], ["M9", 107.080, 155.000], ["M9", 107.080, 157.500], ["M9", 107.080, 192.500], ["M9", 107.080, 195.000], ["M9", 107.080, 197.500], ["M9", 107.080, 200.000], ["M9", 107.080, 202.500], ["M9", 107.080, 205.000], ["M9", 107.080, 207.500], ["M9", 107.080, 242.500], ["M9", 107.080, 245.000], ["M9", 107.080, 247.500], ["M9", 107.080, 250.000], ["M9", 107.080, 252.500], ["M9", 107.080, 255.000], ["M9", 107.080, 257.500], ["M9", 107.080, 292.500], ["M9", 107.080, 295.000], ["M9", 107.080, 297.500], ["M9", 107.080, 300.000], ["M9", 107.080, 302.500], ["M9", 107.080, 305.000], ["M9", 107.080, 307.500], ["M9", 107.080, 342.500], ["M9", 107.080, 345.000], ["M9", 107.080, 347.500], ["M9", 107.080, 350.000], ["M9", 107.080, 352.500], ["M9", 107.080, 355.000], ["M9", 107.080, 357.500], ["M9", 157.080, 42.500], ["M9", 157.080, 45.000], ["M9", 157.080, 47.500], ["M9", 157.080, 50.000], ["M9", 157.080, 52.500], ["M9", 157.080, 55.000], ["M9", 157.080, 57.500], ["M9", 157.080, 92.500], ["M9", 157.080, 95.000], ["M9", 157.080, 97.500], ["M9", 157.080, 100.000], ["M9", 157.080, 102.500], ["M9", 157.080, 105.000], ["M9", 157.080, 107.500], ["M9", 157.080, 142.500], ["M9", 157.080, 145.000], ["M9", 157.080, 147.500], ["M9", 157.080, 150.000], ["M9", 157.080, 152.500], ["M9", 157.080, 155.000], ["M9", 157.080, 157.500], ["M9", 157.080, 192.500], ["M9", 157.080, 195.000], ["M9", 157.080, 197.500], ["M9", 157.080, 200.000], ["M9", 157.080, 202.500], ["M9", 157.080, 205.000], ["M9", 157.080, 207.500], ["M9", 157.080, 242.500], ["M9", 157.080, 245.000], ["M9", 157.080, 247.500], ["M9", 157.080, 250.000], ["M9", 157.080, 252.500], ["M9", 157.080, 255.000], ["M9", 157.080, 257.500], ["M9", 157.080, 292.500], ["M9", 157.080, 295.000], ["M9", 157.080, 297.500], ["M9", 157.080, 300.000], ["M9", 157.080, 302.500], ["M9", 157.080, 305.000], ["M9", 157.080, 307.500], ["M9", 157.080, 342.500], ["M9", 157.080, 345.000], ["M9", 157.080, 347.500], ["M9", 157.080, 350.000], ["M9", 157.080, 352.500], ["M9", 157.080, 355.000], ["M9", 157.080, 357.500], ["M9", 207.080, 42.500], ["M9", 207.080, 45.000], ["M9", 207.080, 47.500], ["M9", 207.080, 50.000], ["M9", 207.080, 52.500], ["M9", 207.080, 55.000], ["M9", 207.080, 57.500], ["M9", 207.080, 92.500], ["M9", 207.080, 95.000], ["M9", 207.080, 97.500], ["M9", 207.080, 100.000], ["M9", 207.080, 102.500], ["M9", 207.080, 105.000], ["M9", 207.080, 107.500], ["M9", 207.080, 142.500], ["M9", 207.080, 145.000], ["M9", 207.080, 147.500], ["M9", 207.080, 150.000], ["M9", 207.080, 152.500], ["M9", 207.080, 155.000], ["M9", 207.080, 157.500], ["M9", 207.080, 192.500], ["M9", 207.080, 195.000], ["M9", 207.080, 197.500], ["M9", 207.080, 200.000], ["M9", 207.080, 202.500], ["M9", 207.080, 205.000], ["M9", 207.080, 207.500], ["M9", 207.080, 242.500], ["M9", 207.080, 245.000], ["M9", 207.080, 247.500], ["M9", 207.080, 250.000], ["M9", 207.080, 252.500], ["M9", 207.080, 255.000], ["M9", 207.080, 257.500], ["M9", 207.080, 292.500], ["M9", 207.080, 295.000], ["M9", 207.080, 297.500], ["M9", 207.080, 300.000], ["M9", 207.080, 302.500], ["M9", 207.080, 305.000], ["M9", 207.080, 307.500], ["M9", 207.080, 342.500], ["M9", 207.080, 345.000], ["M9", 207.080, 347.500], ["M9", 207.080, 350.000], ["M9", 207.080, 352.500], ["M9", 207.080, 355.000], ["M9", 207.080, 357.500], ["M9", 257.080, 42.500], ["M9", 257.080, 45.000], ["M9", 257.080, 47.500], ["M9", 257.080, 50.000], ["M9", 257.080, 52.500], ["M9", 257.080, 55.000], ["M9", 257.080, 57.500], ["M9", 257.080, 92.500], ["M9", 257.080, 95.000], ["M9", 257.080, 97.500], ["M9", 257.080, 100.000], ["M9", 257.080, 102.500], ["M9", 257.080, 105.000], ["M9", 257.080, 107.500], ["M9", 257.080, 142.500], ["M9", 257.080, 145.000], ["M9", 257.080, 147.500], ["M9", 257.080, 150.000], ["M9", 257.080, 152.500], ["M9", 257.080, 155.000], ["M9", 257.080, 157.500], ["M9", 257.080, 192.500], ["M9", 257.080, 195.000], ["M9", 257.080, 197.500], ["M9", 257.080, 200.000], ["M9", 257.080, 202.500], ["M9", 257.080, 205.000], ["M9", 257.080, 207.500], ["M9", 257.080, 242.500], ["M9", 257.080, 245.000], ["M9", 257.080, 247.500], ["M9", 257.080, 250.000], ["M9", 257.080, 252.500], ["M9", 257.080, 255.000], ["M9", 257.080, 257.500], ["M9", 257.080, 292.500], ["M9", 257.080, 295.000], ["M9", 257.080, 297.500], ["M9", 257.080, 300.000], ["M9", 257.080, 302.500], ["M9", 257.080, 305.000], ["M9", 257.080, 307.500], ["M9", 257.080, 342.500], ["M9", 257.080, 345.000], ["M9", 257.080, 347.500], ["M9", 257.080, 350.000], ["M9", 257.080, 352.500], ["M9", 257.080, 355.000], ["M9", 257.080, 357.500], ["M9", 307.080, 42.500], ["M9", 307.080, 45.000], ["M9", 307.080, 47.500], ["M9", 307.080, 50.000], ["M9", 307.080, 52.500], ["M9", 307.080, 55.000], ["M9", 307.080, 57.500], ["M9", 307.080, 92.500], ["M9", 307.080, 95.000], ["M9", 307.080, 97.500], ["M9", 307.080, 100.000], ["M9", 307.080, 102.500], ["M9", 307.080, 105.000], ["M9", 307.080, 107.500], ["M9", 307.080, 142.500], ["M9", 307.080, 145.000], ["M9", 307.080, 147.500], ["M9", 307.080, 150.000], ["M9", 307.080, 152.500], ["M9", 307.080, 155.000], ["M9", 307.080, 157.500], ["M9", 307.080, 192.500], ["M9", 307.080, 195.000], ["M9", 307.080, 197.500], ["M9", 307.080, 200.000], ["M9", 307.080, 202.500], ["M9", 307.080, 205.000], ["M9", 307.080, 207.500], ["M9", 307.080, 242.500], ["M9", 307.080, 245.000], ["M9", 307.080, 247.500], ["M9", 307.080, 250.000], ["M9", 307.080, 252.500], ["M9", 307.080, 255.000], ["M9", 307.080, 257.500], ["M9", 307.080, 292.500], ["M9", 307.080, 295.000], ["M9", 307.080, 297.500], ["M9", 307.080, 300.000], ["M9", 307.080, 302.500], ["M9", 307.080, 305.000], ["M9", 307.080, 307.500], ["M9", 307.080, 342.500], ["M9", 307.080, 345.000], ["M9", 307.080, 347.500], ["M9", 307.080, 350.000], ["M9", 307.080, 352.500], ["M9", 307.080, 355.000], ["M9", 307.080, 357.500], ["M9", 357.080, 42.500], ["M9", 357.080, 45.000], ["M9", 357.080, 47.500], ["M9", 357.080, 50.000], ["M9", 357.080, 52.500], ["M9", 357.080, 55.000], ["M9", 357.080, 57.500], ["M9", 357.080, 92.500], ["M9", 357.080, 95.000], ["M9", 357.080, 97.500], ["M9", 357.080, 100.000], ["M9", 357.080, 102.500], ["M9", 357.080, 105.000], ["M9", 357.080, 107.500], ["M9", 357.080, 142.500], ["M9", 357.080, 145.000], ["M9", 357.080, 147.500], ["M9", 357.080, 150.000], ["M9", 357.080, 152.500], ["M9", 357.080, 155.000], ["M9", 357.080, 157.500], ["M9", 357.080, 192.500], ["M9", 357.080, 195.000], ["M9", 357.080, 197.500], ["M9", 357.080, 200.000], ["M9", 357.080, 202.500], ["M9", 357.080, 205.000], ["M9", 357.080, 207.500], ["M9", 357.080, 242.500], ["M9", 357.080, 245.000], ["M9", 357.080, 247.500], ["M9", 357.080, 250.000], ["M9", 357.080, 252.500], ["M9", 357.080, 255.000], ["M9", 357.080, 257.500], ["M9", 357.080, 292.500], ["M9", 357.080, 295.000], ["M9", 357.080, 297.500], ["M9", 357.080, 300.000], ["M9", 357.080, 302.500], ["M9", 357.080, 305.000], ["M9", 357.080, 307.500], ["M9", 357.080, 342.500], ["M9", 357.080, 345.000], ["M9", 357.080, 347.500], ["M9", 357.080, 350.000], ["M9", 357.080, 352.500], ["M9", 357.080, 355.000], ["M9", 357.080, 357.500], ["M9", 407.080, 42.500], ["M9", 407.080, 45.000], ["M9", 407.080, 47.500], ["M9", 407.080, 50.000], ["M9", 407.080, 52.500], ["M9", 407.080, 55.000], ["M9", 407.080, 57.500], ["M9", 407.080, 92.500], ["M9", 407.080, 95.000], ["M9", 407.080, 97.500], ["M9", 407.080, 100.000], ["M9", 407.080, 102.500], ["M9", 407.080, 105.000], ["M9", 407.080, 107.500], ["M9", 407.080, 142.500], ["M9", 407.080, 145.000], ["M9", 407.080, 147.500], ["M9", 407.080, 150.000], ["M9", 407.080, 152.500], ["M9", 407.080, 155.000], ["M9", 407.080, 157.500], ["M9", 407.080, 192.500], ["M9", 407.080, 195.000], ["M9", 407.080, 197.500], ["M9", 407.080, 200.000], ["M9", 407.080, 202.500], ["M9", 407.080, 205.000], ["M9", 407.080, 207.500], ["M9", 407.080, 242.500], ["M9", 407.080, 245.000], ["M9", 407.080, 247.500], ["M9", 407.080, 250.000], ["M9", 407.080, 252.500], ["M9", 407.080, 255.000], ["M9", 407.080, 257.500], ["M9", 407.080, 292.500], ["M9", 407.080, 295.000], ["M9", 407.080, 297.500], ["M9", 407.080, 300.000], ["M9", 407.080, 302.500], ["M9", 407.080, 305.000], ["M9", 407.080, 307.500], ["M9", 407.080, 342.500], ["M9", 407.080, 345.000], ["M9", 407.080, 347.500], ["M9", 407.080, 350.000], ["M9", 407.080, 352.500], ["M9", 407.080, 355.000], ["M9", 407.080, 357.500], ["M9", 457.080, 42.500], ["M9", 457.080, 45.000], ["M9", 457.080, 47.500], ["M9", 457.080, 50.000], ["M9", 457.080, 52.500], ["M9", 457.080, 55.000], ["M9", 457.080, 57.500], ["M9", 457.080, 92.500], ["M9", 457.080, 95.000], ["M9", 457.080, 97.500], ["M9", 457.080, 100.000], ["M9", 457.080, 102.500], ["M9", 457.080, 105.000], ["M9", 457.080, 107.500], ["M9", 457.080, 142.500], ["M9", 457.080, 145.000], ["M9", 457.080, 147.500], ["M9", 457.080, 150.000], ["M9", 457.080, 152.500], ["M9", 457.080, 155.000], ["M9", 457.080, 157.500], ["M9", 457.080, 192.500], ["M9", 457.080, 195.000], ["M9", 457.080, 197.500], ["M9", 457.080, 200.000], ["M9", 457.080, 202.500], ["M9", 457.080, 205.000], ["M9", 457.080, 207.500], ["M9", 457.080, 242.500], ["M9", 457.080, 245.000], ["M9", 457.080, 247.500], ["M9", 457.080, 250.000], ["M9", 457.080, 252.500], ["M9", 457.080, 255.000], ["M9", 457.080, 257.500], ["M9", 457.080, 292.500], ["M9", 457.080, 295.000], ["M9", 457.080, 297.500], ["M9", 457.080, 300.000], ["M9", 457.080, 302.500], ["M9", 457.080, 305.000], ["M9", 457.080, 307.500], ["M9", 457.080, 342.500], ["M9", 457.080, 345.000], ["M9", 457.080, 347.500], ["M9", 457.080, 350.000], ["M9", 457.080, 352.500], ["M9", 457.080, 355.000], ["M9", 457.080, 357.500], ["M9", 507.080, 42.500], ["M9", 507.080, 45.000], ["M9", 507.080, 47.500], ["M9", 507.080, 50.000], ["M9", 507.080, 52.500], ["M9", 507.080, 55.000], ["M9", 507.080, 57.500], ["M9", 507.080, 92.500], ["M9", 507.080, 95.000], ["M9", 507.080, 97.500], ["M9", 507.080, 100.000], ["M9", 507.080, 102.500], ["M9", 507.080, 105.000], ["M9", 507.080, 107.500], ["M9", 507.080, 142.500], ["M9", 507.080, 145.000], ["M9", 507.080, 147.500], ["M9", 507.080, 150.000], ["M9", 507.080, 152.500], ["M9", 507.080, 155.000], ["M9", 507.080, 157.500], ["M9", 507.080, 192.500], ["M9", 507.080, 195.000], ["M9", 507.080, 197.500], ["M9", 507.080, 200.000], ["M9", 507.080, 202.500], ["M9", 507.080, 205.000], ["M9", 507.080, 207.500], ["M9", 507.080, 242.500], ["M9", 507.080, 245.000], ["M9", 507.080, 247.500], ["M9", 507.080, 250.000], ["M9", 507.080, 252.500], ["M9", 507.080, 255.000], ["M9", 507.080, 257.500], ["M9", 507.080, 292.500], ["M9", 507.080, 295.000], ["M9", 507.080, 297.500], ["M9", 507.080, 300.000], ["M9", 507.080, 302.500], ["M9", 507.080, 305.000], ["M9", 507.080, 307.500], ["M9", 507.080, 342.500], ["M9", 507.080, 345.000], ["M9", 507.080, 347.500], ["M9", 507.080, 350.000], ["M9", 507.080, 352.500], ["M9", 507.080, 355.000], ["M9", 507.080, 357.500], ["M9", 557.080, 42.500], ["M9", 557.080, 45.000], ["M9", 557.080, 47.500], ["M9", 557.080, 50.000], ["M9", 557.080, 52.500], ["M9", 557.080, 55.000], ["M9", 557.080, 57.500], ["M9", 557.080, 92.500], ["M9", 557.080, 95.000], ["M9", 557.080, 97.500], ["M9", 557.080, 100.000], ["M9", 557.080, 102.500], ["M9", 557.080, 105.000], ["M9", 557.080, 107.500], ["M9", 557.080, 142.500], ["M9", 557.080, 145.000], ["M9", 557.080, 147.500], ["M9", 557.080, 150.000], ["M9", 557.080, 152.500], ["M9", 557.080, 155.000], ["M9", 557.080, 157.500], ["M9", 557.080, 192.500], ["M9", 557.080, 195.000], ["M9", 557.080, 197.500], ["M9", 557.080, 200.000], ["M9", 557.080, 202.500], ["M9", 557.080, 205.000], ["M9", 557.080, 207.500], ["M9", 557.080, 242.500], ["M9", 557.080, 245.000], ["M9", 557.080, 247.500], ["M9", 557.080, 250.000], ["M9", 557.080, 252.500], ["M9", 557.080, 255.000], ["M9", 557.080, 257.500], ["M9", 557.080, 292.500], ["M9", 557.080, 295.000], ["M9", 557.080, 297.500], ["M9", 557.080, 300.000], ["M9", 557.080, 302.500], ["M9", 557.080, 305.000], ["M9", 557.080, 307.500], ["M9", 557.080, 342.500], ["M9", 557.080, 345.000], ["M9", 557.080, 347.500], ["M9", 557.080, 350.000], ["M9", 557.080, 352.500], ["M9", 557.080, 355.000], ["M9", 557.080, 357.500], ["M9", 607.080, 42.500], ["M9", 607.080, 45.000], ["M9", 607.080, 47.500], ["M9", 607.080, 50.000], ["M9", 607.080, 52.500], ["M9", 607.080, 55.000], ["M9", 607.080, 57.500], ["M9", 607.080, 92.500], ["M9", 607.080, 95.000], ["M9", 607.080, 97.500], ["M9", 607.080, 100.000], ["M9", 607.080, 102.500], ["M9", 607.080, 105.000], ["M9", 607.080, 107.500], ["M9", 607.080, 142.500], ["M9", 607.080, 145.000], ["M9", 607.080, 147.500], ["M9", 607.080, 150.000], ["M9", 607.080, 152.500], ["M9", 607.080, 155.000], ["M9", 607.080, 157.500], ["M9", 607.080, 192.500], ["M9", 607.080, 195.000], ["M9", 607.080, 197.500], ["M9", 607.080, 200.000], ["M9", 607.080, 202.500], ["M9", 607.080, 205.000], ["M9", 607.080, 207.500], ["M9", 607.080, 242.500], ["M9", 607.080, 245.000], ["M9", 607.080, 247.500], ["M9", 607.080, 250.000], ["M9", 607.080, 252.500], ["M9", 607.080, 255.000], ["M9", 607.080, 257.500], ["M9", 607.080, 292.500], ["M9", 607.080, 295.000], ["M9", 607.080, 297.500], ["M9", 607.080, 300.000], ["M9", 607.080, 302.500], ["M9", 607.080, 305.000], ["M9", 607.080, 307.500], ["M9", 607.080, 342.500], ["M9", 607.080, 345.000], ["M9", 607.080, 347.500], ["M9", 607.080, 350.000], ["M9", 607.080, 352.500], ["M9", 607.080, 355.000], ["M9", 607.080, 357.500], ["M9", 657.080, 42.500], ["M9", 657.080, 45.000], ["M9", 657.080, 47.500], ["M9", 657.080, 50.000], ["M9", 657.080, 52.500], ["M9", 657.080, 55.000], ["M9", 657.080, 57.500], ["M9", 657.080, 92.500], ["M9", 657.080, 95.000], ["M9", 657.080, 97.500], ["M9", 657.080, 100.000], ["M9", 657.080, 102.500], ["M9", 657.080, 105.000], ["M9", 657.080, 107.500], ["M9", 657.080, 142.500], ["M9", 657.080, 145.000], ["M9", 657.080, 147.500], ["M9", 657.080, 150.000], ["M9", 657.080, 152.500], ["M9", 657.080, 155.000], ["M9", 657.080, 157.500], ["M9", 657.080, 192.500], ["M9", 657.080, 195.000], ["M9", 657.080, 197.500], ["M9", 657.080, 200.000], ["M9", 657.080, 202.500], ["M9", 657.080, 205.000], ["M9", 657.080, 207.500], ["M9", 657.080, 242.500], ["M9", 657.080, 245.000], ["M9", 657.080, 247.500], ["M9", 657.080, 250.000], ["M9", 657.080, 252.500], ["M9", 657.080, 255.000], ["M9", 657.080, 257.500], ["M9", 657.080, 292.500], ["M9", 657.080, 295.000], ["M9", 657.080, 297.500], ["M9", 657.080, 300.000], ["M9", 657.080, 302.500], ["M9", 657.080, 305.000], ["M9", 657.080, 307.500], ["M9", 657.080, 342.500], ["M9", 657.080, 345.000], ["M9", 657.080, 347.500], ["M9", 657.080, 350.000], ["M9", 657.080, 352.500], ["M9", 657.080, 355.000], ["M9", 657.080, 357.500], ["M9", 707.080, 42.500], ["M9", 707.080, 45.000], ["M9", 707.080, 47.500], ["M9", 707.080, 50.000], ["M9", 707.080, 52.500], ["M9", 707.080, 55.000], ["M9", 707.080, 57.500], ["M9", 707.080, 92.500], ["M9", 707.080, 95.000], ["M9", 707.080, 97.500], ["M9", 707.080, 100.000], ["M9", 707.080, 102.500], ["M9", 707.080, 105.000], ["M9", 707.080, 107.500], ["M9", 707.080, 142.500], ["M9", 707.080, 145.000], ["M9", 707.080, 147.500], ["M9", 707.080, 150.000], ["M9", 707.080, 152.500], ["M9", 707.080, 155.000], ["M9", 707.080, 157.500], ["M9", 707.080, 192.500], ["M9", 707.080, 195.000], ["M9", 707.080, 197.500], ["M9", 707.080, 200.000], ["M9", 707.080, 202.500], ["M9", 707.080, 205.000], ["M9", 707.080, 207.500], ["M9", 707.080, 242.500], ["M9", 707.080, 245.000], ["M9", 707.080, 247.500], ["M9", 707.080, 250.000], ["M9", 707.080, 252.500], ["M9", 707.080, 255.000], ["M9", 707.080, 257.500], ["M9", 707.080, 292.500], ["M9", 707.080, 295.000], ["M9", 707.080, 297.500], ["M9", 707.080, 300.000], ["M9", 707.080, 302.500], ["M9", 707.080, 305.000], ["M9", 707.080, 307.500], ["M9", 707.080, 342.500], ["M9", 707.080, 345.000], ["M9", 707.080, 347.500], ["M9", 707.080, 350.000], ["M9", 707.080, 352.500], ["M9", 707.080, 355.000], ["M9", 707.080, 357.500]]
