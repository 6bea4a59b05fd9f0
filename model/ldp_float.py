# Themisto-LDP geometry in double precision

import math

import ldp_fp as fp
from ldp_model import time_difference


def as_float(words):
    return [fp.to_float(word) for word in words]


def dot(a, b):
    return sum(x * y for x, y in zip(a, b))


def interpolate(time, sample_a, sample_b):
    same = sample_a is sample_b
    if same:
        weight = 0.0
        rate = None
    else:
        rate = 1.0 / time_difference(sample_b["time"], sample_a["time"])
        weight = time_difference(time, sample_a["time"]) * rate

    # Short arc, blend, normalize
    qa = as_float(sample_a["q"])
    qb = as_float(sample_b["q"])
    if dot(qa, qb) < 0.0:
        qb = [-component for component in qb]
    q = [a + weight * (b - a) for a, b in zip(qa, qb)]
    t = [a + weight * (b - a) for a, b in zip(as_float(sample_a["t"]), as_float(sample_b["t"]))]
    return {"rotation": rotation_matrix(q), "translation": t, "rate": rate, "same": same}


def rotation_matrix(q):
    norm = math.sqrt(dot(q, q))
    qw, qx, qy, qz = [component / norm for component in q]
    return [
        [1 - 2 * (qy * qy + qz * qz), 2 * (qx * qy - qw * qz), 2 * (qx * qz + qw * qy)],
        [2 * (qx * qy + qw * qz), 1 - 2 * (qx * qx + qz * qz), 2 * (qy * qz - qw * qx)],
        [2 * (qx * qz - qw * qy), 2 * (qy * qz + qw * qx), 1 - 2 * (qx * qx + qy * qy)],
    ]


def frame_calibration(pose, sample_a, sample_b, words):
    projection_words, tau_word, near_word = words
    projection = [as_float(row) for row in projection_words]
    tau = fp.to_float(tau_word)
    rotation = pose["rotation"]
    translation = pose["translation"]

    if pose["same"]:
        velocity = [0.0, 0.0, 0.0]
    else:
        velocity = [(b - a) * pose["rate"] for a, b in zip(as_float(sample_a["t"]), as_float(sample_b["t"]))]

    k_matrix = [[dot(projection[i][0:3], rotation[j]) for j in range(3)] for i in range(3)]
    offset = [projection[i][3] - dot(k_matrix[i], translation) for i in range(3)]
    drift = [tau * dot(k_matrix[i], velocity) for i in range(3)]
    return {"K": k_matrix, "o": offset, "d": drift, "near": fp.to_float(near_word)}


def transform_point(pose, point):
    return [dot(pose["rotation"][i], point) + pose["translation"][i] for i in range(3)]


def project(calibration, point, passes=2):
    k_matrix, offset, drift = calibration["K"], calibration["o"], calibration["d"]
    x0, y0, z0 = [dot(k_matrix[i], point) + offset[i] for i in range(3)]
    u, v, z = x0 / z0, y0 / z0, z0
    for refinement in range(passes):
        x = x0 - drift[0] * v
        y = y0 - drift[1] * v
        z = z0 - drift[2] * v
        u, v = x / z, y / z
    return u, v, z


def solve3(matrix, vector):
    # Cramer's rule is plenty for the well-conditioned K of a camera
    def determinant(m):
        return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
                - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
                + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))

    base = determinant(matrix)
    result = []
    for column in range(3):
        replaced = [list(row) for row in matrix]
        for row in range(3):
            replaced[row][column] = vector[row]
        result.append(determinant(replaced) / base)
    return result


def back_project(calibration, u, v, z):
    """Pose-frame point that lands at pixel (u, v) with depth z, rolling shutter included."""
    k_matrix, offset, drift = calibration["K"], calibration["o"], calibration["d"]
    target = [u * z + drift[0] * v - offset[0], v * z + drift[1] * v - offset[1],
              z + drift[2] * v - offset[2]]
    return solve3(k_matrix, target)


def inverse_transform(pose, world):
    rotation = pose["rotation"]
    shifted = [world[i] - pose["translation"][i] for i in range(3)]
    return [sum(rotation[j][i] * shifted[j] for j in range(3)) for i in range(3)]
