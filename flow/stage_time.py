import time

print(f"stage: {time.time():.1f}")
