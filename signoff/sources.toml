# Written by flow/bump_sources.py (make sources) from the power grid's top straps.
[power]
sources.VDD = [["M9", 29.5, 25.0], ["M9", 23.5, 25.0], ["M9", 17.75, 25.0], ["M9", 29.5, 125.0], ["M9", 23.5, 125.0], ["M9", 17.75, 125.0], ["M9", 29.5, 225.0], ["M9", 23.5, 225.0], ["M9", 17.75, 225.0], ["M9", 79.5, 75.0], ["M9", 73.5, 75.0], ["M9", 67.75, 75.0], ["M9", 79.5, 175.0], ["M9", 73.5, 175.0], ["M9", 67.75, 175.0], ["M9", 79.5, 274.329], ["M9", 73.5, 274.329], ["M9", 67.75, 274.329], ["M9", 129.5, 25.0], ["M9", 123.5, 25.0], ["M9", 117.75, 25.0], ["M9", 129.5, 125.0], ["M9", 123.5, 125.0], ["M9", 117.75, 125.0], ["M9", 129.5, 225.0], ["M9", 123.5, 225.0], ["M9", 117.75, 225.0], ["M9", 179.5, 75.0], ["M9", 173.5, 75.0], ["M9", 167.75, 75.0], ["M9", 179.5, 175.0], ["M9", 173.5, 175.0], ["M9", 167.75, 175.0], ["M9", 179.5, 274.329], ["M9", 173.5, 274.329], ["M9", 167.75, 274.329], ["M9", 229.5, 25.0], ["M9", 223.5, 25.0], ["M9", 217.75, 25.0], ["M9", 229.5, 125.0], ["M9", 223.5, 125.0], ["M9", 217.75, 125.0], ["M9", 229.5, 225.0], ["M9", 223.5, 225.0], ["M9", 217.75, 225.0], ["M9", 279.5, 75.0], ["M9", 273.5, 75.0], ["M9", 267.75, 75.0], ["M9", 279.5, 175.0], ["M9", 273.5, 175.0], ["M9", 267.75, 175.0], ["M9", 279.5, 274.329], ["M9", 273.5, 274.329], ["M9", 267.75, 274.329], ["M9", 329.5, 25.0], ["M9", 323.5, 25.0], ["M9", 317.75, 25.0], ["M9", 329.5, 125.0], ["M9", 323.5, 125.0], ["M9", 317.75, 125.0], ["M9", 329.5, 225.0], ["M9", 323.5, 225.0], ["M9", 317.75, 225.0], ["M9", 379.5, 75.0], ["M9", 373.5, 75.0], ["M9", 367.75, 75.0], ["M9", 379.5, 175.0], ["M9", 373.5, 175.0], ["M9", 367.75, 175.0], ["M9", 379.5, 274.329], ["M9", 373.5, 274.329], ["M9", 367.75, 274.329]]
sources.VSS = [["M9", 32.25, 75.0], ["M9", 26.5, 75.0], ["M9", 20.5, 75.0], ["M9", 32.25, 175.0], ["M9", 26.5, 175.0], ["M9", 20.5, 175.0], ["M9", 32.25, 274.329], ["M9", 26.5, 274.329], ["M9", 20.5, 274.329], ["M9", 82.25, 25.0], ["M9", 76.5, 25.0], ["M9", 70.5, 25.0], ["M9", 82.25, 125.0], ["M9", 76.5, 125.0], ["M9", 70.5, 125.0], ["M9", 82.25, 225.0], ["M9", 76.5, 225.0], ["M9", 70.5, 225.0], ["M9", 132.25, 75.0], ["M9", 126.5, 75.0], ["M9", 120.5, 75.0], ["M9", 132.25, 175.0], ["M9", 126.5, 175.0], ["M9", 120.5, 175.0], ["M9", 132.25, 274.329], ["M9", 126.5, 274.329], ["M9", 120.5, 274.329], ["M9", 182.25, 25.0], ["M9", 176.5, 25.0], ["M9", 170.5, 25.0], ["M9", 182.25, 125.0], ["M9", 176.5, 125.0], ["M9", 170.5, 125.0], ["M9", 182.25, 225.0], ["M9", 176.5, 225.0], ["M9", 170.5, 225.0], ["M9", 232.25, 75.0], ["M9", 226.5, 75.0], ["M9", 220.5, 75.0], ["M9", 232.25, 175.0], ["M9", 226.5, 175.0], ["M9", 220.5, 175.0], ["M9", 232.25, 274.329], ["M9", 226.5, 274.329], ["M9", 220.5, 274.329], ["M9", 282.25, 25.0], ["M9", 276.5, 25.0], ["M9", 270.5, 25.0], ["M9", 282.25, 125.0], ["M9", 276.5, 125.0], ["M9", 270.5, 125.0], ["M9", 282.25, 225.0], ["M9", 276.5, 225.0], ["M9", 270.5, 225.0], ["M9", 332.25, 75.0], ["M9", 326.5, 75.0], ["M9", 320.5, 75.0], ["M9", 332.25, 175.0], ["M9", 326.5, 175.0], ["M9", 320.5, 175.0], ["M9", 332.25, 274.329], ["M9", 326.5, 274.329], ["M9", 320.5, 274.329], ["M9", 382.25, 25.0], ["M9", 376.5, 25.0], ["M9", 370.5, 25.0], ["M9", 382.25, 125.0], ["M9", 376.5, 125.0], ["M9", 370.5, 125.0], ["M9", 382.25, 225.0], ["M9", 376.5, 225.0], ["M9", 370.5, 225.0]]
