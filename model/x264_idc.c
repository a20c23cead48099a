#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <x264.h>

static int write_nals(FILE *out, x264_nal_t *nals, int count)
{
    for (int i = 0; i < count; i++) {
        if (fwrite(nals[i].p_payload, 1, nals[i].i_payload, out) != (size_t)nals[i].i_payload)
            return -1;
    }
    return 0;
}

int main(int argc, char **argv)
{
    if (argc != 9) {
        fprintf(stderr, "usage: %s input.yuv width height frames cabac_init_idc qp interlaced output.264\n", argv[0]);
        return 2;
    }
    int width = atoi(argv[2]);
    int height = atoi(argv[3]);
    int frames = atoi(argv[4]);

    x264_param_t param;
    if (x264_param_default_preset(&param, "medium", NULL) < 0)
        return 1;
    param.i_threads = 1;
    param.i_width = width;
    param.i_height = height;
    param.i_csp = X264_CSP_I420;
    param.b_interlaced = atoi(argv[7]);
    param.b_tff = 1;
    param.i_cabac_init_idc = atoi(argv[5]);
    param.rc.i_rc_method = X264_RC_CQP;
    param.rc.i_qp_constant = atoi(argv[6]);
    param.i_bframe = 2;
    param.i_bframe_adaptive = X264_B_ADAPT_NONE;
    param.i_keyint_max = 6;
    param.i_keyint_min = 6;
    param.i_scenecut_threshold = 0;
    param.analyse.inter |= X264_ANALYSE_PSUB8x8;
    param.b_annexb = 1;
    param.b_repeat_headers = 1;
    if (x264_param_apply_profile(&param, "high") < 0)
        return 1;

    FILE *in = fopen(argv[1], "rb");
    FILE *out = fopen(argv[8], "wb");
    if (!in || !out)
        return 1;
    x264_t *encoder = x264_encoder_open(&param);
    if (!encoder)
        return 1;

    x264_picture_t picture;
    x264_picture_t output;
    if (x264_picture_alloc(&picture, X264_CSP_I420, width, height) < 0)
        return 1;
    size_t luma = (size_t)width * height;
    x264_nal_t *nals;
    int count;
    for (int frame = 0; frame < frames; frame++) {
        if (fread(picture.img.plane[0], 1, luma, in) != luma
            || fread(picture.img.plane[1], 1, luma / 4, in) != luma / 4
            || fread(picture.img.plane[2], 1, luma / 4, in) != luma / 4)
            return 1;
        picture.i_pts = frame;
        if (x264_encoder_encode(encoder, &nals, &count, &picture, &output) < 0 || write_nals(out, nals, count))
            return 1;
    }
    while (x264_encoder_delayed_frames(encoder)) {
        if (x264_encoder_encode(encoder, &nals, &count, NULL, &output) < 0 || write_nals(out, nals, count))
            return 1;
    }
    x264_picture_clean(&picture);
    x264_encoder_close(encoder);
    fclose(in);
    fclose(out);
    return 0;
}
