# written by flow/floorplan.py (make bumps): bump feed points for the drop analysis
[power]
sources.VDD = [["M9", 29.868, 12.72], ["M9", 29.868, 16.72], ["M9", 29.868, 20.72], ["M9", 29.868, 24.72], ["M9", 29.868, 28.72], ["M9", 29.868, 62.72], ["M9", 29.868, 66.72], ["M9", 29.868, 70.72], ["M9", 29.868, 74.72], ["M9", 29.868, 78.72], ["M9", 29.868, 112.72], ["M9", 29.868, 116.72], ["M9", 29.868, 120.72], ["M9", 29.868, 124.72], ["M9", 29.868, 128.72], ["M9", 79.868, 12.72], ["M9", 79.868, 16.72], ["M9", 79.868, 20.72], ["M9", 79.868, 24.72], ["M9", 79.868, 28.72], ["M9", 79.868, 62.72], ["M9", 79.868, 66.72], ["M9", 79.868, 70.72], ["M9", 79.868, 74.72], ["M9", 79.868, 78.72], ["M9", 79.868, 112.72], ["M9", 79.868, 116.72], ["M9", 79.868, 120.72], ["M9", 79.868, 124.72], ["M9", 79.868, 128.72], ["M9", 129.868, 12.72], ["M9", 129.868, 16.72], ["M9", 129.868, 20.72], ["M9", 129.868, 24.72], ["M9", 129.868, 28.72], ["M9", 129.868, 62.72], ["M9", 129.868, 66.72], ["M9", 129.868, 70.72], ["M9", 129.868, 74.72], ["M9", 129.868, 78.72], ["M9", 129.868, 112.72], ["M9", 129.868, 116.72], ["M9", 129.868, 120.72], ["M9", 129.868, 124.72], ["M9", 129.868, 128.72], ["M9", 179.868, 12.72], ["M9", 179.868, 16.72], ["M9", 179.868, 20.72], ["M9", 179.868, 24.72], ["M9", 179.868, 28.72], ["M9", 179.868, 62.72], ["M9", 179.868, 66.72], ["M9", 179.868, 70.72], ["M9", 179.868, 74.72], ["M9", 179.868, 78.72], ["M9", 179.868, 112.72], ["M9", 179.868, 116.72], ["M9", 179.868, 120.72], ["M9", 179.868, 124.72], ["M9", 179.868, 128.72]]
sources.VSS = [["M9", 4.868, 37.72], ["M9", 4.868, 41.72], ["M9", 4.868, 45.72], ["M9", 4.868, 49.72], ["M9", 4.868, 53.72], ["M9", 4.868, 87.72], ["M9", 4.868, 91.72], ["M9", 4.868, 95.72], ["M9", 4.868, 99.72], ["M9", 4.868, 103.72], ["M9", 54.868, 37.72], ["M9", 54.868, 41.72], ["M9", 54.868, 45.72], ["M9", 54.868, 49.72], ["M9", 54.868, 53.72], ["M9", 54.868, 87.72], ["M9", 54.868, 91.72], ["M9", 54.868, 95.72], ["M9", 54.868, 99.72], ["M9", 54.868, 103.72], ["M9", 104.868, 37.72], ["M9", 104.868, 41.72], ["M9", 104.868, 45.72], ["M9", 104.868, 49.72], ["M9", 104.868, 53.72], ["M9", 104.868, 87.72], ["M9", 104.868, 91.72], ["M9", 104.868, 95.72], ["M9", 104.868, 99.72], ["M9", 104.868, 103.72], ["M9", 154.868, 37.72], ["M9", 154.868, 41.72], ["M9", 154.868, 45.72], ["M9", 154.868, 49.72], ["M9", 154.868, 53.72], ["M9", 154.868, 87.72], ["M9", 154.868, 91.72], ["M9", 154.868, 95.72], ["M9", 154.868, 99.72], ["M9", 154.868, 103.72], ["M9", 204.868, 37.72], ["M9", 204.868, 41.72], ["M9", 204.868, 45.72], ["M9", 204.868, 49.72], ["M9", 204.868, 53.72], ["M9", 204.868, 87.72], ["M9", 204.868, 91.72], ["M9", 204.868, 95.72], ["M9", 204.868, 99.72], ["M9", 204.868, 103.72]]
