# written by flow/floorplan.py (make bumps): bump feed points for the drop analysis
[power]
sources.VDD = [["M9", 22.726, 12.72], ["M9", 22.726, 14.32], ["M9", 22.726, 15.92], ["M9", 22.726, 17.52], ["M9", 22.726, 19.12], ["M9", 22.726, 20.72], ["M9", 22.726, 22.32], ["M9", 22.726, 23.92], ["M9", 22.726, 25.52], ["M9", 22.726, 27.12], ["M9", 22.726, 28.72], ["M9", 29.868, 12.72], ["M9", 29.868, 14.32], ["M9", 29.868, 15.92], ["M9", 29.868, 17.52], ["M9", 29.868, 19.12], ["M9", 29.868, 20.72], ["M9", 29.868, 22.32], ["M9", 29.868, 23.92], ["M9", 29.868, 25.52], ["M9", 29.868, 27.12], ["M9", 29.868, 28.72], ["M9", 37.01, 12.72], ["M9", 37.01, 14.32], ["M9", 37.01, 15.92], ["M9", 37.01, 17.52], ["M9", 37.01, 19.12], ["M9", 37.01, 20.72], ["M9", 37.01, 22.32], ["M9", 37.01, 23.92], ["M9", 37.01, 25.52], ["M9", 37.01, 27.12], ["M9", 37.01, 28.72], ["M9", 22.726, 62.72], ["M9", 22.726, 64.32], ["M9", 22.726, 65.92], ["M9", 22.726, 67.52], ["M9", 22.726, 69.12], ["M9", 22.726, 70.72], ["M9", 22.726, 72.32], ["M9", 22.726, 73.92], ["M9", 22.726, 75.52], ["M9", 22.726, 77.12], ["M9", 22.726, 78.72], ["M9", 29.868, 62.72], ["M9", 29.868, 64.32], ["M9", 29.868, 65.92], ["M9", 29.868, 67.52], ["M9", 29.868, 69.12], ["M9", 29.868, 70.72], ["M9", 29.868, 72.32], ["M9", 29.868, 73.92], ["M9", 29.868, 75.52], ["M9", 29.868, 77.12], ["M9", 29.868, 78.72], ["M9", 37.01, 62.72], ["M9", 37.01, 64.32], ["M9", 37.01, 65.92], ["M9", 37.01, 67.52], ["M9", 37.01, 69.12], ["M9", 37.01, 70.72], ["M9", 37.01, 72.32], ["M9", 37.01, 73.92], ["M9", 37.01, 75.52], ["M9", 37.01, 77.12], ["M9", 37.01, 78.72], ["M9", 22.726, 112.72], ["M9", 22.726, 114.32], ["M9", 22.726, 115.92], ["M9", 22.726, 117.52], ["M9", 22.726, 119.12], ["M9", 22.726, 120.72], ["M9", 22.726, 122.32], ["M9", 22.726, 123.92], ["M9", 22.726, 125.52], ["M9", 22.726, 127.12], ["M9", 22.726, 128.72], ["M9", 29.868, 112.72], ["M9", 29.868, 114.32], ["M9", 29.868, 115.92], ["M9", 29.868, 117.52], ["M9", 29.868, 119.12], ["M9", 29.868, 120.72], ["M9", 29.868, 122.32], ["M9", 29.868, 123.92], ["M9", 29.868, 125.52], ["M9", 29.868, 127.12], ["M9", 29.868, 128.72], ["M9", 37.01, 112.72], ["M9", 37.01, 114.32], ["M9", 37.01, 115.92], ["M9", 37.01, 117.52], ["M9", 37.01, 119.12], ["M9", 37.01, 120.72], ["M9", 37.01, 122.32], ["M9", 37.01, 123.92], ["M9", 37.01, 125.52], ["M9", 37.01, 127.12], ["M9", 37.01, 128.72], ["M9", 72.72, 12.72], ["M9", 72.72, 14.32], ["M9", 72.72, 15.92], ["M9", 72.72, 17.52], ["M9", 72.72, 19.12], ["M9", 72.72, 20.72], ["M9", 72.72, 22.32], ["M9", 72.72, 23.92], ["M9", 72.72, 25.52], ["M9", 72.72, 27.12], ["M9", 72.72, 28.72], ["M9", 79.862, 12.72], ["M9", 79.862, 14.32], ["M9", 79.862, 15.92], ["M9", 79.862, 17.52], ["M9", 79.862, 19.12], ["M9", 79.862, 20.72], ["M9", 79.862, 22.32], ["M9", 79.862, 23.92], ["M9", 79.862, 25.52], ["M9", 79.862, 27.12], ["M9", 79.862, 28.72], ["M9", 87.004, 12.72], ["M9", 87.004, 14.32], ["M9", 87.004, 15.92], ["M9", 87.004, 17.52], ["M9", 87.004, 19.12], ["M9", 87.004, 20.72], ["M9", 87.004, 22.32], ["M9", 87.004, 23.92], ["M9", 87.004, 25.52], ["M9", 87.004, 27.12], ["M9", 87.004, 28.72], ["M9", 72.72, 62.72], ["M9", 72.72, 64.32], ["M9", 72.72, 65.92], ["M9", 72.72, 67.52], ["M9", 72.72, 69.12], ["M9", 72.72, 70.72], ["M9", 72.72, 72.32], ["M9", 72.72, 73.92], ["M9", 72.72, 75.52], ["M9", 72.72, 77.12], ["M9", 72.72, 78.72], ["M9", 79.862, 62.72], ["M9", 79.862, 64.32], ["M9", 79.862, 65.92], ["M9", 79.862, 67.52], ["M9", 79.862, 69.12], ["M9", 79.862, 70.72], ["M9", 79.862, 72.32], ["M9", 79.862, 73.92], ["M9", 79.862, 75.52], ["M9", 79.862, 77.12], ["M9", 79.862, 78.72], ["M9", 87.004, 62.72], ["M9", 87.004, 64.32], ["M9", 87.004, 65.92], ["M9", 87.004, 67.52], ["M9", 87.004, 69.12], ["M9", 87.004, 70.72], ["M9", 87.004, 72.32], ["M9", 87.004, 73.92], ["M9", 87.004, 75.52], ["M9", 87.004, 77.12], ["M9", 87.004, 78.72], ["M9", 72.72, 112.72], ["M9", 72.72, 114.32], ["M9", 72.72, 115.92], ["M9", 72.72, 117.52], ["M9", 72.72, 119.12], ["M9", 72.72, 120.72], ["M9", 72.72, 122.32], ["M9", 72.72, 123.92], ["M9", 72.72, 125.52], ["M9", 72.72, 127.12], ["M9", 72.72, 128.72], ["M9", 79.862, 112.72], ["M9", 79.862, 114.32], ["M9", 79.862, 115.92], ["M9", 79.862, 117.52], ["M9", 79.862, 119.12], ["M9", 79.862, 120.72], ["M9", 79.862, 122.32], ["M9", 79.862, 123.92], ["M9", 79.862, 125.52], ["M9", 79.862, 127.12], ["M9", 79.862, 128.72], ["M9", 87.004, 112.72], ["M9", 87.004, 114.32], ["M9", 87.004, 115.92], ["M9", 87.004, 117.52], ["M9", 87.004, 119.12], ["M9", 87.004, 120.72], ["M9", 87.004, 122.32], ["M9", 87.004, 123.92], ["M9", 87.004, 125.52], ["M9", 87.004, 127.12], ["M9", 87.004, 128.72], ["M9", 122.714, 12.72], ["M9", 122.714, 14.32], ["M9", 122.714, 15.92], ["M9", 122.714, 17.52], ["M9", 122.714, 19.12], ["M9", 122.714, 20.72], ["M9", 122.714, 22.32], ["M9", 122.714, 23.92], ["M9", 122.714, 25.52], ["M9", 122.714, 27.12], ["M9", 122.714, 28.72], ["M9", 129.856, 12.72], ["M9", 129.856, 14.32], ["M9", 129.856, 15.92], ["M9", 129.856, 17.52], ["M9", 129.856, 19.12], ["M9", 129.856, 20.72], ["M9", 129.856, 22.32], ["M9", 129.856, 23.92], ["M9", 129.856, 25.52], ["M9", 129.856, 27.12], ["M9", 129.856, 28.72], ["M9", 136.998, 12.72], ["M9", 136.998, 14.32], ["M9", 136.998, 15.92], ["M9", 136.998, 17.52], ["M9", 136.998, 19.12], ["M9", 136.998, 20.72], ["M9", 136.998, 22.32], ["M9", 136.998, 23.92], ["M9", 136.998, 25.52], ["M9", 136.998, 27.12], ["M9", 136.998, 28.72], ["M9", 122.714, 62.72], ["M9", 122.714, 64.32], ["M9", 122.714, 65.92], ["M9", 122.714, 67.52], ["M9", 122.714, 69.12], ["M9", 122.714, 70.72], ["M9", 122.714, 72.32], ["M9", 122.714, 73.92], ["M9", 122.714, 75.52], ["M9", 122.714, 77.12], ["M9", 122.714, 78.72], ["M9", 129.856, 62.72], ["M9", 129.856, 64.32], ["M9", 129.856, 65.92], ["M9", 129.856, 67.52], ["M9", 129.856, 69.12], ["M9", 129.856, 70.72], ["M9", 129.856, 72.32], ["M9", 129.856, 73.92], ["M9", 129.856, 75.52], ["M9", 129.856, 77.12], ["M9", 129.856, 78.72], ["M9", 136.998, 62.72], ["M9", 136.998, 64.32], ["M9", 136.998, 65.92], ["M9", 136.998, 67.52], ["M9", 136.998, 69.12], ["M9", 136.998, 70.72], ["M9", 136.998, 72.32], ["M9", 136.998, 73.92], ["M9", 136.998, 75.52], ["M9", 136.998, 77.12], ["M9", 136.998, 78.72], ["M9", 122.714, 112.72], ["M9", 122.714, 114.32], ["M9", 122.714, 115.92], ["M9", 122.714, 117.52], ["M9", 122.714, 119.12], ["M9", 122.714, 120.72], ["M9", 122.714, 122.32], ["M9", 122.714, 123.92], ["M9", 122.714, 125.52], ["M9", 122.714, 127.12], ["M9", 122.714, 128.72], ["M9", 129.856, 112.72], ["M9", 129.856, 114.32], ["M9", 129.856, 115.92], ["M9", 129.856, 117.52], ["M9", 129.856, 119.12], ["M9", 129.856, 120.72], ["M9", 129.856, 122.32], ["M9", 129.856, 123.92], ["M9", 129.856, 125.52], ["M9", 129.856, 127.12], ["M9", 129.856, 128.72], ["M9", 136.998, 112.72], ["M9", 136.998, 114.32], ["M9", 136.998, 115.92], ["M9", 136.998, 117.52], ["M9", 136.998, 119.12], ["M9", 136.998, 120.72], ["M9", 136.998, 122.32], ["M9", 136.998, 123.92], ["M9", 136.998, 125.52], ["M9", 136.998, 127.12], ["M9", 136.998, 128.72], ["M9", 172.708, 12.72], ["M9", 172.708, 14.32], ["M9", 172.708, 15.92], ["M9", 172.708, 17.52], ["M9", 172.708, 19.12], ["M9", 172.708, 20.72], ["M9", 172.708, 22.32], ["M9", 172.708, 23.92], ["M9", 172.708, 25.52], ["M9", 172.708, 27.12], ["M9", 172.708, 28.72], ["M9", 179.85, 12.72], ["M9", 179.85, 14.32], ["M9", 179.85, 15.92], ["M9", 179.85, 17.52], ["M9", 179.85, 19.12], ["M9", 179.85, 20.72], ["M9", 179.85, 22.32], ["M9", 179.85, 23.92], ["M9", 179.85, 25.52], ["M9", 179.85, 27.12], ["M9", 179.85, 28.72], ["M9", 186.992, 12.72], ["M9", 186.992, 14.32], ["M9", 186.992, 15.92], ["M9", 186.992, 17.52], ["M9", 186.992, 19.12], ["M9", 186.992, 20.72], ["M9", 186.992, 22.32], ["M9", 186.992, 23.92], ["M9", 186.992, 25.52], ["M9", 186.992, 27.12], ["M9", 186.992, 28.72], ["M9", 172.708, 62.72], ["M9", 172.708, 64.32], ["M9", 172.708, 65.92], ["M9", 172.708, 67.52], ["M9", 172.708, 69.12], ["M9", 172.708, 70.72], ["M9", 172.708, 72.32], ["M9", 172.708, 73.92], ["M9", 172.708, 75.52], ["M9", 172.708, 77.12], ["M9", 172.708, 78.72], ["M9", 179.85, 62.72], ["M9", 179.85, 64.32], ["M9", 179.85, 65.92], ["M9", 179.85, 67.52], ["M9", 179.85, 69.12], ["M9", 179.85, 70.72], ["M9", 179.85, 72.32], ["M9", 179.85, 73.92], ["M9", 179.85, 75.52], ["M9", 179.85, 77.12], ["M9", 179.85, 78.72], ["M9", 186.992, 62.72], ["M9", 186.992, 64.32], ["M9", 186.992, 65.92], ["M9", 186.992, 67.52], ["M9", 186.992, 69.12], ["M9", 186.992, 70.72], ["M9", 186.992, 72.32], ["M9", 186.992, 73.92], ["M9", 186.992, 75.52], ["M9", 186.992, 77.12], ["M9", 186.992, 78.72], ["M9", 172.708, 112.72], ["M9", 172.708, 114.32], ["M9", 172.708, 115.92], ["M9", 172.708, 117.52], ["M9", 172.708, 119.12], ["M9", 172.708, 120.72], ["M9", 172.708, 122.32], ["M9", 172.708, 123.92], ["M9", 172.708, 125.52], ["M9", 172.708, 127.12], ["M9", 172.708, 128.72], ["M9", 179.85, 112.72], ["M9", 179.85, 114.32], ["M9", 179.85, 115.92], ["M9", 179.85, 117.52], ["M9", 179.85, 119.12], ["M9", 179.85, 120.72], ["M9", 179.85, 122.32], ["M9", 179.85, 123.92], ["M9", 179.85, 125.52], ["M9", 179.85, 127.12], ["M9", 179.85, 128.72], ["M9", 186.992, 112.72], ["M9", 186.992, 114.32], ["M9", 186.992, 115.92], ["M9", 186.992, 117.52], ["M9", 186.992, 119.12], ["M9", 186.992, 120.72], ["M9", 186.992, 122.32], ["M9", 186.992, 123.92], ["M9", 186.992, 125.52], ["M9", 186.992, 127.12], ["M9", 186.992, 128.72]]
sources.VSS = [["M9", 4.871, 37.72], ["M9", 4.871, 39.32], ["M9", 4.871, 40.92], ["M9", 4.871, 42.52], ["M9", 4.871, 44.12], ["M9", 4.871, 45.72], ["M9", 4.871, 47.32], ["M9", 4.871, 48.92], ["M9", 4.871, 50.52], ["M9", 4.871, 52.12], ["M9", 4.871, 53.72], ["M9", 12.013, 37.72], ["M9", 12.013, 39.32], ["M9", 12.013, 40.92], ["M9", 12.013, 42.52], ["M9", 12.013, 44.12], ["M9", 12.013, 45.72], ["M9", 12.013, 47.32], ["M9", 12.013, 48.92], ["M9", 12.013, 50.52], ["M9", 12.013, 52.12], ["M9", 12.013, 53.72], ["M9", 4.871, 87.72], ["M9", 4.871, 89.32], ["M9", 4.871, 90.92], ["M9", 4.871, 92.52], ["M9", 4.871, 94.12], ["M9", 4.871, 95.72], ["M9", 4.871, 97.32], ["M9", 4.871, 98.92], ["M9", 4.871, 100.52], ["M9", 4.871, 102.12], ["M9", 4.871, 103.72], ["M9", 12.013, 87.72], ["M9", 12.013, 89.32], ["M9", 12.013, 90.92], ["M9", 12.013, 92.52], ["M9", 12.013, 94.12], ["M9", 12.013, 95.72], ["M9", 12.013, 97.32], ["M9", 12.013, 98.92], ["M9", 12.013, 100.52], ["M9", 12.013, 102.12], ["M9", 12.013, 103.72], ["M9", 47.723, 37.72], ["M9", 47.723, 39.32], ["M9", 47.723, 40.92], ["M9", 47.723, 42.52], ["M9", 47.723, 44.12], ["M9", 47.723, 45.72], ["M9", 47.723, 47.32], ["M9", 47.723, 48.92], ["M9", 47.723, 50.52], ["M9", 47.723, 52.12], ["M9", 47.723, 53.72], ["M9", 54.865, 37.72], ["M9", 54.865, 39.32], ["M9", 54.865, 40.92], ["M9", 54.865, 42.52], ["M9", 54.865, 44.12], ["M9", 54.865, 45.72], ["M9", 54.865, 47.32], ["M9", 54.865, 48.92], ["M9", 54.865, 50.52], ["M9", 54.865, 52.12], ["M9", 54.865, 53.72], ["M9", 62.007, 37.72], ["M9", 62.007, 39.32], ["M9", 62.007, 40.92], ["M9", 62.007, 42.52], ["M9", 62.007, 44.12], ["M9", 62.007, 45.72], ["M9", 62.007, 47.32], ["M9", 62.007, 48.92], ["M9", 62.007, 50.52], ["M9", 62.007, 52.12], ["M9", 62.007, 53.72], ["M9", 47.723, 87.72], ["M9", 47.723, 89.32], ["M9", 47.723, 90.92], ["M9", 47.723, 92.52], ["M9", 47.723, 94.12], ["M9", 47.723, 95.72], ["M9", 47.723, 97.32], ["M9", 47.723, 98.92], ["M9", 47.723, 100.52], ["M9", 47.723, 102.12], ["M9", 47.723, 103.72], ["M9", 54.865, 87.72], ["M9", 54.865, 89.32], ["M9", 54.865, 90.92], ["M9", 54.865, 92.52], ["M9", 54.865, 94.12], ["M9", 54.865, 95.72], ["M9", 54.865, 97.32], ["M9", 54.865, 98.92], ["M9", 54.865, 100.52], ["M9", 54.865, 102.12], ["M9", 54.865, 103.72], ["M9", 62.007, 87.72], ["M9", 62.007, 89.32], ["M9", 62.007, 90.92], ["M9", 62.007, 92.52], ["M9", 62.007, 94.12], ["M9", 62.007, 95.72], ["M9", 62.007, 97.32], ["M9", 62.007, 98.92], ["M9", 62.007, 100.52], ["M9", 62.007, 102.12], ["M9", 62.007, 103.72], ["M9", 97.717, 37.72], ["M9", 97.717, 39.32], ["M9", 97.717, 40.92], ["M9", 97.717, 42.52], ["M9", 97.717, 44.12], ["M9", 97.717, 45.72], ["M9", 97.717, 47.32], ["M9", 97.717, 48.92], ["M9", 97.717, 50.52], ["M9", 97.717, 52.12], ["M9", 97.717, 53.72], ["M9", 104.859, 37.72], ["M9", 104.859, 39.32], ["M9", 104.859, 40.92], ["M9", 104.859, 42.52], ["M9", 104.859, 44.12], ["M9", 104.859, 45.72], ["M9", 104.859, 47.32], ["M9", 104.859, 48.92], ["M9", 104.859, 50.52], ["M9", 104.859, 52.12], ["M9", 104.859, 53.72], ["M9", 112.001, 37.72], ["M9", 112.001, 39.32], ["M9", 112.001, 40.92], ["M9", 112.001, 42.52], ["M9", 112.001, 44.12], ["M9", 112.001, 45.72], ["M9", 112.001, 47.32], ["M9", 112.001, 48.92], ["M9", 112.001, 50.52], ["M9", 112.001, 52.12], ["M9", 112.001, 53.72], ["M9", 97.717, 87.72], ["M9", 97.717, 89.32], ["M9", 97.717, 90.92], ["M9", 97.717, 92.52], ["M9", 97.717, 94.12], ["M9", 97.717, 95.72], ["M9", 97.717, 97.32], ["M9", 97.717, 98.92], ["M9", 97.717, 100.52], ["M9", 97.717, 102.12], ["M9", 97.717, 103.72], ["M9", 104.859, 87.72], ["M9", 104.859, 89.32], ["M9", 104.859, 90.92], ["M9", 104.859, 92.52], ["M9", 104.859, 94.12], ["M9", 104.859, 95.72], ["M9", 104.859, 97.32], ["M9", 104.859, 98.92], ["M9", 104.859, 100.52], ["M9", 104.859, 102.12], ["M9", 104.859, 103.72], ["M9", 112.001, 87.72], ["M9", 112.001, 89.32], ["M9", 112.001, 90.92], ["M9", 112.001, 92.52], ["M9", 112.001, 94.12], ["M9", 112.001, 95.72], ["M9", 112.001, 97.32], ["M9", 112.001, 98.92], ["M9", 112.001, 100.52], ["M9", 112.001, 102.12], ["M9", 112.001, 103.72], ["M9", 147.711, 37.72], ["M9", 147.711, 39.32], ["M9", 147.711, 40.92], ["M9", 147.711, 42.52], ["M9", 147.711, 44.12], ["M9", 147.711, 45.72], ["M9", 147.711, 47.32], ["M9", 147.711, 48.92], ["M9", 147.711, 50.52], ["M9", 147.711, 52.12], ["M9", 147.711, 53.72], ["M9", 154.853, 37.72], ["M9", 154.853, 39.32], ["M9", 154.853, 40.92], ["M9", 154.853, 42.52], ["M9", 154.853, 44.12], ["M9", 154.853, 45.72], ["M9", 154.853, 47.32], ["M9", 154.853, 48.92], ["M9", 154.853, 50.52], ["M9", 154.853, 52.12], ["M9", 154.853, 53.72], ["M9", 161.995, 37.72], ["M9", 161.995, 39.32], ["M9", 161.995, 40.92], ["M9", 161.995, 42.52], ["M9", 161.995, 44.12], ["M9", 161.995, 45.72], ["M9", 161.995, 47.32], ["M9", 161.995, 48.92], ["M9", 161.995, 50.52], ["M9", 161.995, 52.12], ["M9", 161.995, 53.72], ["M9", 147.711, 87.72], ["M9", 147.711, 89.32], ["M9", 147.711, 90.92], ["M9", 147.711, 92.52], ["M9", 147.711, 94.12], ["M9", 147.711, 95.72], ["M9", 147.711, 97.32], ["M9", 147.711, 98.92], ["M9", 147.711, 100.52], ["M9", 147.711, 102.12], ["M9", 147.711, 103.72], ["M9", 154.853, 87.72], ["M9", 154.853, 89.32], ["M9", 154.853, 90.92], ["M9", 154.853, 92.52], ["M9", 154.853, 94.12], ["M9", 154.853, 95.72], ["M9", 154.853, 97.32], ["M9", 154.853, 98.92], ["M9", 154.853, 100.52], ["M9", 154.853, 102.12], ["M9", 154.853, 103.72], ["M9", 161.995, 87.72], ["M9", 161.995, 89.32], ["M9", 161.995, 90.92], ["M9", 161.995, 92.52], ["M9", 161.995, 94.12], ["M9", 161.995, 95.72], ["M9", 161.995, 97.32], ["M9", 161.995, 98.92], ["M9", 161.995, 100.52], ["M9", 161.995, 102.12], ["M9", 161.995, 103.72], ["M9", 197.705, 37.72], ["M9", 197.705, 39.32], ["M9", 197.705, 40.92], ["M9", 197.705, 42.52], ["M9", 197.705, 44.12], ["M9", 197.705, 45.72], ["M9", 197.705, 47.32], ["M9", 197.705, 48.92], ["M9", 197.705, 50.52], ["M9", 197.705, 52.12], ["M9", 197.705, 53.72], ["M9", 204.847, 37.72], ["M9", 204.847, 39.32], ["M9", 204.847, 40.92], ["M9", 204.847, 42.52], ["M9", 204.847, 44.12], ["M9", 204.847, 45.72], ["M9", 204.847, 47.32], ["M9", 204.847, 48.92], ["M9", 204.847, 50.52], ["M9", 204.847, 52.12], ["M9", 204.847, 53.72], ["M9", 197.705, 87.72], ["M9", 197.705, 89.32], ["M9", 197.705, 90.92], ["M9", 197.705, 92.52], ["M9", 197.705, 94.12], ["M9", 197.705, 95.72], ["M9", 197.705, 97.32], ["M9", 197.705, 98.92], ["M9", 197.705, 100.52], ["M9", 197.705, 102.12], ["M9", 197.705, 103.72], ["M9", 204.847, 87.72], ["M9", 204.847, 89.32], ["M9", 204.847, 90.92], ["M9", 204.847, 92.52], ["M9", 204.847, 94.12], ["M9", 204.847, 95.72], ["M9", 204.847, 97.32], ["M9", 204.847, 98.92], ["M9", 204.847, 100.52], ["M9", 204.847, 102.12], ["M9", 204.847, 103.72]]
